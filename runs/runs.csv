run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-1,6e1a9cc,synthesis,-0.394,-24.2,,,,2245641,"102,928 cells at four lanes; timing of the synthesis estimate, ideal clocks"
synth-2,0c18741,synthesis,-0.759,-74.1,,,,2226154,"102,073 cells; rotator fix and the OCV-aware layout estimate; the netlist of place-2"
place-1,before 4edb90f,detailed placement,-0.564,-1.127,,,,2642000,"reset synchronizer at the field's mouth; recovery from its 16k-pin reset net fails, clk paths +0.054"
place-2,eb3fc6c,detailed placement,+0.346,0.000,,"0 (1,732 gcell edges over the adjusted capacity, none over the raw one)",,2642438,"reset synchronizer at the core centre; rotator rounding fixed; 64.5% utilization"
place-3,2148642,detailed placement,+0.145,0.000,,,,2642000,"scan outputs gated by scan_en; flow constraints with the scan_en to scan_out path cut; functional mode +0.234"
route-1,8454b20,GDS,+0.040,0.000,+0.038,0,"12 router markers; sign-off routing and DRC 0",2778398,"whole sign-off: setup and hold by the sign-off at slow and fast corners; IR drop 0.17%; clk skew 0.330 ns at slow"
