set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# same libraries, cells and settings as the netlist's synthesis
foreach vt {RVT LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -per_port

# units kept apart for the count only
# Logic is not optimised across the kept borders, so the total comes out a little
# above the flat netlist's.
set_keep_hierarchy btb_lookup btb_full_target btb_return_stack btb_update btb_fetch_queue \
    btb_prefetch btb_ring_node btb_mbist btb_sram_256x32 btb_sram_256x64 btb_regfile_64x64

read_rtl -top melanite_btb {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 11 -max_bits 64
read_sdc -read_dir /opt/signoff $sdc_file
set_timing_derate -late -cell_delay 1.10
set_dont_touch [get_cells *u_icg]
set_dont_touch [get_cells *u_and]

synthesize
report_cell_usage > $out_dir/cells_by_module.txt
