# Scan flop swap: every plain flop becomes its scan twin, shift enable on scan_en
# The twin has two pins more, which odb's master swap refuses, so each flop is
# made again under its own name with its nets. The scan inputs stay open
# until the chains are stitched by location.

set db [ord::get_db]
set block [ord::get_db_block]
set shift_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# The clk_csr divider stays a plain flop. Its output is a clock, which a
# chain link would turn into a clock-to-data path with no room for hold
# buffers, and in shift clk_csr comes from the bypass, so the divider's
# state is never needed.
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge size suffix]} {
    continue
  }
  if {[string match "u_csr_clock/divided*" [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      odb::dbITerm_connect [$scan_flop findITerm $pin] $net
    }
  }
  odb::dbITerm_connect [$scan_flop findITerm SE] $shift_enable
  incr swapped
}

puts "scan swap: $swapped flops now scan flops"
