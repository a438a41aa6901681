set check flat_through
source [file join $::env(PROJECT) scripts/checks/views.tcl]
read_lefs
read_liberties slow
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -hier skua_ldm
read_spef_file $::env(TOP_SPEF)
foreach partition {u_lane0 u_lane1 u_lane2 u_lane3} { read_spef_file $::env(LANE_SPEF) -path $partition }
check_annotation
read_mode skua_ldm func
puts "period [get_property [get_clocks clk_core] period]"
foreach {name pattern} {
    "west adc" {u_lane*/adc_hg[*] u_lane*/adc_lg[*]}
    "west phase" {u_lane*/phase_rf[*] u_lane*/phase_bucket[*]}
    "reset" {u_lane*/rst_core_n}
    "east inputs" {u_lane*/upd_grant u_lane*/hist_armed u_lane*/op_* u_lane*/cfg_valid u_lane*/cfg_write u_lane*/cfg_addr[*] u_lane*/cfg_wdata[*]}
    "east outputs" {u_lane*/stream_* u_lane*/upd_valid u_lane*/upd_bin[*] u_lane*/upd_charge[*] u_lane*/clear_done u_lane*/rd_* u_lane*/cfg_rvalid u_lane*/cfg_rdata[*]}
} {
    sta::with_output_to_variable text {report_checks -through [get_pins $pattern] -path_delay max -format full -digits 3}
    set slack ""; set start ""; set end ""
    regexp -line {^Startpoint: (\S+)} $text -> start
    regexp -line {^Endpoint: (\S+)} $text -> end
    regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack
    puts [format "flat %-13s setup slack %s  %s -> %s" $name $slack $start $end]
}
