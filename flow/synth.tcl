set top $::env(TOP)
set output $::env(OUTPUT)
set sources [split [string trim $::env(SOURCES)]]
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# DP16KD is declared only in the simulation library, so its declaration is
# copied from the installed file next to the netlist for each run. The copy
# must keep its blackbox attribute, or the instances in the RTL are read as
# empty modules and flattened away.
set library [open [file join [exec yosys-config --datdir] ecp5 cells_sim.v]]
regexp {\(\* blackbox \*\)\nmodule DP16KD\(.*?\nendmodule} [read $library] block_ram
close $library
set block_ram_file [file rootname $output].dp16kd.v
set handle [open $block_ram_file w]
puts $handle $block_ram
close $handle

# The I/O buffers (BB) are declared only in the techmap library, so they are
# read from it as black boxes before the RTL.
yosys read_verilog -lib +/ecp5/cells_io.vh

# vendor primitives are read as empty modules and kept as black boxes
yosys read_slang --empty-blackboxes --top $top $cells $block_ram_file {*}$sources

# Wide functions stay in LUT4s. With the PFU muxes abc's mapping of the
# flattened design took about 4,000 LUT4s more (66,038 against 62,027 on
# commit d47150d), which left the placer's COMB group at 94.7 %.
yosys synth_ecp5 -top $top -nowidelut
yosys tee -o [file rootname $output].stat stat
yosys write_json $output
