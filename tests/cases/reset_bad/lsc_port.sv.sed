# Faulty case for the four-state reset run, applied to a copy of the
# partition's RTL: egr_valid loses its reset.
/egr_valid <= 1'b0;/d
