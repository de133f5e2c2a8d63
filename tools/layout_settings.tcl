# ============================================================================
# layout_settings.tcl   laypnr settings stored in the floorplan's database
# ============================================================================

# Input buffers stand at their pins and every port keeps its own buffer, so
# that the pins' capacitance and drive in the timing models stay those of
# one buffer. Without it the placer pulled input buffers up to 77 um toward
# their loads (run r20), and the pins carried up to 33 fF of wire.
set_opt_config -keep_port_buffers 1
