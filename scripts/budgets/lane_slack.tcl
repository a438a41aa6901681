set check lane_slack
source [file join $::env(PROJECT) scripts/checks/views.tcl]
require_env {LANE_NETLIST LANE_SPEF}
read_lefs
read_liberties slow
read_verilog $::env(LANE_NETLIST)
link_design skua_lane
read_spef_file $::env(LANE_SPEF)
check_annotation
read_mode skua_lane func
set groups {
    "west adc" {from {adc_hg[*] adc_lg[*]}}
    "west phase" {from {phase_rf[*] phase_bucket[*]}}
    "reset" {from {rst_core_n}}
    "east inputs" {from {upd_grant hist_armed op_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}}
    "east outputs" {to {stream_word[*] stream_valid upd_valid upd_bin[*] upd_charge[*] clear_done rd_* cfg_rvalid cfg_rdata[*] scan_out[*]}}
}
puts "period [get_property [get_clocks clk_core] period]"
foreach {name spec} $groups {
    lassign $spec side pattern
    foreach delay {max} {
        sta::with_output_to_variable text {report_checks -$side [get_ports $pattern] -path_delay max -format end -digits 3 -group_path_count 1}
        set slack ""
        regexp -line {\s(-?[0-9.]+)\s+\(?(MET|VIOLATED)\)?\s*$} $text -> slack
        sta::with_output_to_variable text2 {report_checks -$side [get_ports $pattern] -path_delay max -format full -digits 3}
        set start ""; set end ""
        regexp -line {^Startpoint: (\S+)} $text2 -> start
        regexp -line {^Endpoint: (\S+)} $text2 -> end
        regexp -line {^\s*(-?[0-9.]+)\s+slack} $text2 -> slack
        puts [format "group %-13s setup slack %s  %s -> %s" $name $slack $start $end]
    }
}
