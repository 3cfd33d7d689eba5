# Windflower flow settings

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist

set lef_files [list \
    $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $kit_dir/sg13g2_sram/lef/$sram_1p.lef \
    $kit_dir/sg13g2_sram/lef/$sram_2p.lef \
    views/wf_ana.lef]

# Liberty of each corner
# The standard cells are timed from the flow platform's copy of the kit's library (revision 0.1.3), which
# is the one that sign-off reads; the kit's own revision 0.1.4 has other tables for the a21oi, a22oi,
# o21ai, nand4 and nor4 cells and the scan flops with both outputs. The slow corner times every stage up
# to placement, and the fast one hold repair from the clock tree on.
foreach corner {slow typ fast} pvt {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
        io {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C} \
        sram {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} ana {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    set ${corner}_liberty_files [list \
        $platform_dir/lib/sg13g2_stdcell_$pvt.lib \
        $kit_dir/sg13g2_io/lib/sg13g2_io_$io.lib \
        $kit_dir/sg13g2_sram/lib/${sram_1p}_$sram.lib \
        $kit_dir/sg13g2_sram/lib/${sram_2p}_$sram.lib \
        views/wf_ana_$ana.lib]
}

# Cells that repair must not use
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_antennanp}

# FLOW_THREADS sets another thread count, for a run on a shared machine
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set build_dir build/flow

# Pad ring
# Pads stand in 31 slots a side between 180 um corners, 140 um in from the die edge (70 um seal ring
# and 70 um bond pads). Neighbouring pads keep at least a 2 um filler between them, because some of the kit's
# supply pads break its rules where they abut another cell.
set io_offset 140.0
set pad_depth 180.0
set pad_width 80.0
set pad_slots 31
set pad_gap_min 2

# Core box
# The core box starts 362.88 um in from the die edge, which leaves a 42.88 um band for the core ring
# inside the pads and puts the box on the 3.36 um grid common to the 0.48 um and 0.42 um tracks.
set core_offset 362.88
set site_width 0.48
set row_height 3.78

# Notch for wf_ana, as fractions of the core box
set notch_width_fraction 0.35
set notch_height_fraction 0.40

set target_utilization 0.53

# Macro spacing
set macro_halo 20.0
set mouth_depth 40.0

# Spare cell islands
# Each island holds the mix below (kind, master, count) and tie-low cells that hold its inputs, at most
# spare_tie_fanout pins each. Islands stand on a square grid of spare_pitch um, and every logic cell must lie
# within spare_reach um of an island's centre, in a straight line. Islands keep spare_macro_band um free
# beyond each macro halo.
set spare_mix {
    inv sg13g2_inv_1 2
    nand2 sg13g2_nand2_1 3
    nor2 sg13g2_nor2_1 2
    aoi sg13g2_a21oi_1 2
    oai sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    xnor2 sg13g2_xnor2_1 1
    buf sg13g2_buf_4 1
    flop sg13g2_dfrbpq_1 2
    tiehi sg13g2_tiehi 1
    tielo sg13g2_tielo 1
}
set spare_tie_fanout 8
set spare_pitch 200.0
set spare_reach 200.0
set spare_macro_band 10.0

# Decap
# decap_target_ff is the specification's amount, and decap_8_ff the capacitance of one sg13g2_decap_8 at
# typical from scripts/decap_capacitance.sh. Decap is shared by power over bins of decap_bin um, each filled
# to at most decap_bin_share of its free sites, and keeps decap_macro_band um free beyond each macro halo.
# The bins that hold cells had room for 66,183 decap cells at the global routing stage, of which the amount
# takes 56%, so each bin may take 60% and keeps the rest for the ECO's cells.
set decap_target_ff 1309000
set decap_8_ff 35.46
set decap_bin 50.0
set decap_bin_share 0.6
set decap_macro_band 10.0
