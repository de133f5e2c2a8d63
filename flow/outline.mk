# ============================================================================
# outline.mk   die and core outline, frozen at RTL freeze
# ============================================================================

# Written by scripts/outline.py from the synthesized netlist.
#   cells              48745
#   flops (as scan)    16311
#   standard cells     9488.1 um2
#   macros             6692.6 um2
#   core               209.196 x 160.920 um, 33663.8 um2
#   utilization        0.4807

export CORE_AREA = 2.160 2.160 211.356 163.080
export DIE_AREA  = 0 0 213.516 165.240
