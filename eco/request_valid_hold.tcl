# The hold repair padded cp_req_ready's path into the request port's valid flag with three hold buffers, which
# leave +32.9 ps of hold at FF alone, 23 ps more than the margin, while the path misses setup at 833 ps in flat
# timing (run top-833-6). The hold buffer at the flag's data pin goes.
set pin [get_pins {u_ingress.out_valid$_SDFFE_PP0P_/D}]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set cell [get_cells -of_objects $driver]
set master [get_property $cell ref_name]
if {![string match HB* $master]} {
  error "eco: the data pin of u_ingress.out_valid is driven by [get_full_name $cell] ($master), no hold buffer"
}
puts "eco: removing [get_full_name $cell] ($master)"
remove_buffers [get_full_name $cell]
