# ============================================================================
# outline.mk   die and core outline, frozen at RTL freeze
# ============================================================================

# Written by scripts/outline.py from the synthesized netlist.
#   cells              47708
#   flops (as scan)    16377
#   standard cells     9455.9 um2
#   macros             6692.6 um2
#   die                213.786 x 164.430 um, 35152.8 um2, ratio 1.3002
#   core               209.466 x 160.110 um, 33537.6 um2
#   utilization        0.4815

export CORE_AREA = 2.160 2.160 211.626 162.270
export DIE_AREA  = 0 0 213.786 164.430
