# Windflower synthesis

# Read kit cells and macros as black boxes
read_liberty -lib build/flow/kit/stdcell_slow.lib
read_liberty -lib build/flow/kit/io_slow.lib
read_liberty -lib build/flow/kit/sram_1p_slow.lib
read_liberty -lib build/flow/kit/sram_2p_slow.lib
read_liberty -lib views/wf_ana_slow_1p08V_125C.lib

# Read the RTL listed in design.json
script build/flow/synth/sources.ys
hierarchy -check -top windflower

# Keep the metal revision cells
# wf_regs ties each metal revision bit to one cell of a tie-high and tie-low pair, and a metal revision moves
# the bit's net to the other cell. Every cell of each pair must reach the netlist as instantiated, the one
# without a load too. hilomap adds the design's own tie cells only later.
setattr -set keep 1 t:sg13g2_tiehi t:sg13g2_tielo

# Elaborate and flatten
synth -top windflower -flatten -noabc
chformal -remove

# Name each register after the signal it drives
rename -wire
opt -purge

# Map flops
# Scan flops are swapped in by the flow later, and sg13g2_dfrbp_2 only adds drive the resizer can add.
dfflibmap -liberty build/flow/kit/stdcell_slow.lib -dont_use sg13g2_sdf* -dont_use sg13g2_dfrbp_2
opt
setundef -zero

# Map logic for delay
# One round of restructuring and delay-oriented mapping: five rounds gave the same cell count and took
# six times as long, and ABC's own buffering and sizing added 90,000 buffers that the floorplan removes.
write_file build/flow/synth/abc.constr <<EOT
set_driving_cell sg13g2_buf_4
set_load 6.0
EOT
abc -script "+&get,-n;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;topo;stime,-c" -liberty build/flow/kit/stdcell_slow.lib -constr build/flow/synth/abc.constr -D 8510 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_antennanp -dont_use sg13g2_dlygate4sd1_1 -dont_use sg13g2_dlygate4sd2_1 -dont_use sg13g2_dlygate4sd3_1

# Clean up nets and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Report and write the netlist
tee -o build/flow/synth/check.txt check -assert -mapped
tee -o build/flow/synth/stat.txt stat -liberty build/flow/kit/stdcell_slow.lib -liberty build/flow/kit/io_slow.lib -liberty build/flow/kit/sram_1p_slow.lib -liberty build/flow/kit/sram_2p_slow.lib
write_verilog -noattr -noexpr -nohex -nodec build/flow/synth/windflower.v
