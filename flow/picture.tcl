# LAYOUT PICTURE
# Run as: QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with LAYOUT_DEF and
# LAYOUT_PNG set (LAYOUT_LEFS adds the LEFs of macros outside the platform).
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram7_*.lef]] {
  read_lef $lef
}
if { [info exists ::env(LAYOUT_LEFS)] } {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

# Macros, pins and the density of cells, without wires or the grid
proc layout_picture { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  if { [info exists ::env(LAYOUT_ROUTED)] } {
    # A routed layout shows its wires below the supply layers
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/V7" visible false
    gui::set_display_controls "Layers/V8" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -width 900 $::env(LAYOUT_PNG)
}

gui::show layout_picture false
