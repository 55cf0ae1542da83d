# Settings shared by both levels

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# cells barred from synthesis and repair
# Every flop must have a scan twin for the swap after the floorplan, so the
# x4 flops with a Q output stay out. Scan flops and clock gates come only
# from the swap and from the RTL's own instances. LVT is the main flavour,
# with SLVT where a path needs it. Offered RVT, synthesis took it for 95% of
# the partition's cells, and placement's leakage recovery for 69%.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE)

# constraints, from constraints/ once they exist
FLOW_SDC_lsc_port := $(firstword $(wildcard $(FLOW_ROOT)/constraints/lsc_port.sdc $(FLOW_ROOT)/constraints/lsc_port/func.sdc) $(FLOW_ROOT)/build/lsc_port/throwaway.sdc)
FLOW_SDC_lsc_top := $(firstword $(wildcard $(FLOW_ROOT)/constraints/lsc_top.sdc $(FLOW_ROOT)/constraints/lsc_top/func.sdc) $(FLOW_ROOT)/build/lsc_top/throwaway.sdc)

# sources, from each level's design description
FLOW_RTL_lsc_port := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/designs/lsc_port.json))
FLOW_RTL_lsc_top := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/designs/lsc_top.json))
