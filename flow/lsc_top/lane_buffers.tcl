# Trace lanes without port buffers
# Each lane pin sits 3 um below its partition's pin, and the partition's own
# input buffer drives the capture flop. A buffer at the top only adds delay
# to the lane, so the port buffers that placement put on the lanes go.

set buffers {}
foreach port [get_ports {rx*_data*}] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend buffers [get_full_name $cell]
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers $buffers
}
puts "lane buffers: [llength $buffers] removed"
