source $::env(PLATFORM_DIR)/setRC.tcl

# Non-leaf clock nets run on Metal4 and Metal5 at double width, so the
# platform's generic clock wire (about 2.5 ohm/um) overstates the tree's
# delay several times. Estimates before routing take Metal4 instead.
set_wire_rc -clock -layer Metal4
