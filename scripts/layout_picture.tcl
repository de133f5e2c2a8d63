# ============================================================================
# layout_picture.tcl   small picture of the routed layout
# ============================================================================

# Reads the final DEF with the platform's LEFs and writes a PNG of the whole
# die. Supply wires and filler cells would cover the signal routing, so they
# are left out. The Makefile reduces the colours afterwards to keep the file
# small.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

set drawing {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 640 $::env(PICTURE_PNG)
}
gui::show $drawing false
