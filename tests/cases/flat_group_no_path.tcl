# kind: constraints
# top: pqe_engine
# expect: fetch ports: no timed setup path
# every path from and to the fetch ports cut, which leaves that path group empty
set_false_path -from [get_ports -filter "direction == input" fetch_*]
set_false_path -to [get_ports -filter "direction == output" fetch_*]
