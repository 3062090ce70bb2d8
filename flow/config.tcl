# BBMUX layout settings, read by every stage

# Kit
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_dir $pdk_root/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# The kit ships no bond-pad abstract, so the pad is our own (flow/bondpad.py)
set bondpad_lef [file join [file dirname [info script]] bondpad_bbmux.lef]
set bondpad_master bondpad_bbmux

set slow_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach sram $sram_masters {
    lappend slow_libs $kit_dir/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
set fast_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach sram $sram_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

# Design and build
set top bbmux_chip
set build_dir [expr {[info exists ::env(BBMUX_BUILD)] ? $::env(BBMUX_BUILD) : "build/bbmux"}]
set netlist [expr {[info exists ::env(BBMUX_NETLIST)] ? $::env(BBMUX_NETLIST) : "$build_dir/synth/bbmux_chip.v"}]
set sdc_file [expr {[info exists ::env(BBMUX_SDC)] ? $::env(BBMUX_SDC) : "constraints/bbmux_func.sdc"}]
set threads [expr {[info exists ::env(BBMUX_THREADS)] ? $::env(BBMUX_THREADS) : 4}]

# Hold repair pads only the ends under its margin; the router's option for that comes from the
# tool settings, since the stock command has none.
set hold_options [expr {[info exists ::env(BBMUX_HOLD_OPTIONS)] ? $::env(BBMUX_HOLD_OPTIONS) : {}}]

# Speed grade: BBMUX_GRADE=120 selects the settings of BBMUX-120 (120 MHz core clock) where they
# differ from BBMUX's (103 MHz); doc/spec.rst, "Speed grade BBMUX-120", gives the plan behind them.
set grade [expr {[info exists ::env(BBMUX_GRADE)] ? $::env(BBMUX_GRADE) : 103}]
if {$grade != 103 && $grade != 120} {
    error "BBMUX_GRADE is $grade; the grades are 103 (BBMUX) and 120 (BBMUX-120)"
}

# Floorplan
set site CoreSite
set core_utilization 52.0
set sram_channel 40.0
set core_end_margin 120.0
set core_to_pads 60.0
set seal_ring_space 60.0
set macro_halo 10.0
set meta_gap 10.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_pad_gap 1.0

# Routing layers and tracks
set signal_layer_min Metal1
set signal_layer_max Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_chains 4
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set lockup_master sg13g2_dllrq_1

# Spare cells
# The groups are placed for a reach 4 um inside the 150 um target, because they are placed
# against fewer points than the coverage check samples.
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_tiehi sg13g2_tielo}
set spare_pitch_x 280.0
set spare_pitch_y 230.0
set spare_reach 146.0
set spare_sample 10.0
set spare_rounds 20

# Placement
set place_density 0.45

# Placement regions by instance name
set input_port_cells {
    u_core.u_in_port.*
    u_core.u_in_fifo.g_entry*
    u_core.u_in_fifo.wr_*
    u_core.u_in_fifo.g_cross*.u_rd_to_wr.*
}
set input_region_width 200.0
set output_port_cells {u_core.u_out_port.*}
set output_pads {out_sof out_valid out_data* out_clk}
set output_region_width 40.0
set framer_cells {u_core.u_framer.*}
set capture_cells {
    {u_core.u_buffer.g_macro\[%d\].cap_q*}
    {u_core.u_buffer.g_macro\[%d\].u_cap_gate.*}
}
set capture_macro {u_core.u_buffer.g_macro\[%d\].u_sram.u_macro}
set capture_pins A_DOUT*
set capture_region_depth 90.0
# The read clock of the packet SRAMs. BBMUX: each SRAM clock pin is a leaf of the tree. BBMUX-120:
# the pin hangs on the net that clocks its own capture registers' clock gate, so that the two
# share the tree down to that net, where on-chip variation counts no longer, and the registers
# come the gate's delay after the pin (the planned skew of the SRAM read).
set sram_read_clock [expr {$grade == 120 ? "shared" : "leaf"}]
set capture_gate {u_core.u_buffer.g_macro\[%d\].u_cap_gate.u_icg}
# Buffers go in front of the pin while it leads by more than this; legalizing and repair take
# about 0.05 ns off it, and the 0.6 ns skew limit over every sink bounds it.
set sram_read_skew 0.4
# On the routed wires, the lead that the ECO round aims for, and how far below the latest clk
# sink an SRAM clock pin may arrive (the 0.6 ns limit less room for sign-off's extraction)
set sram_read_lead 0.3
set sram_read_window 0.5
# How far an SRAM clock pin may lead the mean of the clk registers before buffers go in front,
# and how many may go in front of one pin. BBMUX-120's pins start the clock gate's delay earlier.
set sram_lead [expr {$grade == 120 ? 0.15 : 0.25}]
set sram_lead_buffers [expr {$grade == 120 ? 8 : 4}]
set meta_pin_margin 60.0
set meta_pin_density 30
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# The pad cell on a port
proc pad_of {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad] && [[$iterm getMTerm] getName] == "pad"} {
            return $inst
        }
    }
    error "no pad on $port"
}

# Physical views of the kit's cells, pads and SRAMs, and our bond pad
proc read_views {} {
    global tech_lef cell_lef pad_lef bondpad_lef sram_masters kit_dir
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $pad_lef
    read_lef $bondpad_lef
    foreach sram $sram_masters {
        read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
    }
}

proc read_libraries {libs} {
    foreach lib $libs {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    global slow_libs build_dir threads
    set_thread_count $threads
    read_db $build_dir/$stage/$stage.odb
    read_libraries $slow_libs
}

proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$stage.odb
    write_def $build_dir/$stage/$stage.def
}
