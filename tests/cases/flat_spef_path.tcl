# kind: parasitics
# top: pqe_engine
# expect: not annotated
# the last slice's parasitics read into the slice before it, which leaves one slice without any
lset parasitics end 0 [lindex $parasitics end-1 0]
