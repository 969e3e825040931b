# Witham-BTS flow settings

# Design
set design witham_bts
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 3}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/witham_bts"}]
set report_dir $build_dir/reports
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Read the RTL list from the design description
package require json
set channel [open design.json]
set description [json::json2dict [read $channel]]
close $channel
set rtl_files [dict get $description files]

# Kit views, slow and fast corners. The memories' views come from the PDK,
# because the flow platform's copy of the single-port Liberty limits A_DOUT
# to 6.4e-14 pF, which no load meets.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set single_port RM_IHPSG13_1P_512x64_c2_bm_bist
set two_port RM_IHPSG13_2P_512x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list $sram_dir/lef/$single_port.lef $sram_dir/lef/$two_port.lef]
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds [list $sram_dir/gds/$single_port.gds $sram_dir/gds/$two_port.gds]
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${single_port}_slow_1p08V_125C.lib \
    $sram_dir/lib/${two_port}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${single_port}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${two_port}_fast_1p32V_m55C.lib]]

# Constraints by mode
set func_sdc constraints/witham_bts_func.sdc
set shift_sdc constraints/witham_bts_shift.sdc

# Cells the tools must not pick
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}

# Layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set pin_layer Metal3
set bus_pin_layer Metal5
set supply_pin_layer TopMetal1

# Scan
set synchronizer_stages {*u_reset_sync/*}
