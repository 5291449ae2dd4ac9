// Compiles the blanking runs of the testbench, which only the ECO revision has.
`define VDU_BLANK_RUNS
