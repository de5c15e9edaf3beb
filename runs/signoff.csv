run,level,commit,database,check,status,figure
S1,pqe_engine,a18fcc9,T6 routed (6_final.odb; slice views from the slice's clock tree stage),size,pass,synth_cells 23725
S1,pqe_engine,a18fcc9,T6 routed,structure,fail,17 unread inputs (reg_wdata bits) not listed under allow
S1,pqe_engine,a18fcc9,T6 routed,crossings,fail,1229 crossings with no crossing entry
S1,pqe_engine,a18fcc9,T6 routed,placement,pass,utilisation 81.4%
S1,pqe_engine,a18fcc9,T6 routed,macros,pass,
S1,pqe_engine,a18fcc9,T6 routed,grid,pass,
S1,pqe_engine,a18fcc9,T6 routed,routing,pass,router_violations 0; wire length 385187 um
S1,pqe_engine,a18fcc9,T6 routed,antenna,n/a,the kit has no antenna rules
S1,pqe_engine,a18fcc9,T6 routed,corners,pass,
S1,pqe_engine,a18fcc9,T6 routed,parasitics,pass,
S1,pqe_engine,a18fcc9,T6 routed,slack,fail,setup func SS -16.3 ps (fetch_req_ready); hold func FF -43.1 ps (fetch_req_ready); hold func TT -7.2 ps (row register scan input); hold shift SS -670.6 ps (reg_clk to core_clk in a chain)
S1,pqe_engine,a18fcc9,T6 routed,clocks,fail,clock slew at TT 105.2 ps on 8 of 5414 pins (limit 60); clock latency 681.2 ps; skew 103.1 ps; port skew 63.0 ps
S1,pqe_engine,a18fcc9,T6 routed,electrical,fail,slew on the scan enable net up to 2168 ns (5503 pins); scan_out ports without a buffer
S1,pqe_engine,a18fcc9,T6 routed,sdc,pass,
S1,pqe_engine,a18fcc9,T6 routed,constrained,pass,
S1,pqe_engine,a18fcc9,T6 routed,exceptions,fail,one exception without a reason comment; 7 of 21 exceptions match no path
S1b,pqe_engine,after a18fcc9,T6 routed,crossings,pass,8 of 8 items with the new crossing entries
S1b,pqe_engine,after a18fcc9,T6 routed,structure,pass,7 of 7 items with the unread-input allowance
S1b,pqe_engine,after a18fcc9,T6 routed,exceptions,pass,3 of 3 items with the committed constraints
S1b,pqe_engine,after a18fcc9,T6 routed,sdc,pass,23 of 23 items
S1b,pqe_engine,after a18fcc9,T6 routed,constrained,pass,19 of 19 items
