# Autoharp-NAT flow settings

# Build settings
# A build other than A0 passes its outline and flow choices in the environment as
# NAME=VALUE words (LAYOUT_SETTINGS of the Makefile). Every setting defaults to A0's
# value, so that A0 is built as it was released.
proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design
set design_top autoharp_nat
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

# Platform views
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef_template $platform_dir/lef/asap7sc7p5t_28_<vt>_1x_220121a.lef
set liberty_templates [list \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_<vt>VT_<corner>_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_<vt>VT_<corner>_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_<vt>VT_<corner>_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_<vt>VT_<corner>_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_<vt>VT_<corner>_nldm_220123.lib]
set macro_name fakeram_256x128
set macro_lef $platform_dir/lef/fakeram_256x128.lef
set macro_lib $platform_dir/lib/NLDM/fakeram_256x128.lib

# Corners and threshold flavours
# LVT carries the logic and the flops, RVT holds the clock gate and the port
# driver of the constraints, and SLVT is left to timing repair.
set corners {SS FF}
set vt_flavours {L R SL}

# Synthesis
set synth_corner SS
set synth_vt L
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_carry_map +/choices/han-carlson.v
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load_ff 3.898
# ABC sees only the logic between registers, so its target is the 833 ps
# period less the setup uncertainty, clock-to-output and setup of a flop.
set synth_abc_delay_ps 700
set synth_abc_script {
    strash
    {&get -n}
    &st
    {&dch -f}
    {&nf {D}}
    &put
    {buffer -p}
    {upsize {D}}
    {dnsize {D}}
    {stime -p}
}

# Scan flops
# SDFH has only QN, like the DFFHQN cells that dfflibmap picks. Flops that
# match scan_keep_pattern are synchronizer stages and stay plain.
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_keep_pattern *sync_stage*

# Wire parasitics
set clock_wire_layer M5
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Repair
# The hold buffers HB1xp67 to HB4xp67 are freed from the platform's xp bar,
# because hold repair on the SRAM inputs runs short of cells without them.
set pnr_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL*}
set pnr_dont_use_exceptions {HB*xp67_ASAP7*}

# Tracker loop margin
# The respin adds a few spare gates to the tracker's next-state path, so the
# loop must keep 120 ps of setup slack. Repair sees the loop endpoints with that
# much more setup uncertainty; sign-off reads the constraints unchanged.
# The result store's flops take the name of the top-level net they drive.
set loop_endpoint_patterns {u_tracker.t2_*_reg store_data*_reg}
set loop_setup_uncertainty_ps [expr {25 + 120}]

# Clock tree
# The stray distance is about twice the radius of a leaf cluster.
set cts_feed_buffer BUFx24_ASAP7_75t_L
set cts_gate_cell ICGx4_ASAP7_75t_R
set cts_stray_distance_um 50
