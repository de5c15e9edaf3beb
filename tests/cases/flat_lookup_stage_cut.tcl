# kind: constraints
# top: pqe_engine
# expect: slice 5: no lookup register follows
# the cells that drive slice 5's lookup request input registers taken out of timing, which cuts its lookup path after the row register
set cut {}
foreach register [get_cells {g_slice\[5\].u_slice/lookup_req_*_q*}] {
  set data [get_pins -of_objects $register -filter "name == D"]
  set driver [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == output"]
  lappend cut {*}[get_cells -of_objects $driver]
}
set_disable_timing $cut
