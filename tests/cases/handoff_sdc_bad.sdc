###############################################################################
# Created by write_sdc
###############################################################################
current_design rse_forest
source /opt/signoff/sdc.tcl
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 888.9000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[0]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[0]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[100]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[100]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[101]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[101]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[102]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[102]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[103]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[103]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[104]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[104]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[105]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[105]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[106]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[106]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[107]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[107]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[108]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[108]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[109]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[109]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[10]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[10]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[110]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[110]}]
set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[111]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[5].u_lane/busy$_SDFF_PN0_/CLK}] [get_ports {feat_data[111]}]
