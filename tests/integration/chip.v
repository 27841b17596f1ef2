// A small chip around one match engine for the integration trial: registers
// to in_tag, from in_ready and out_data[3:0], and a bus of eight nets from
// registers south of the block to registers north of it
module integration_chip (clk);
  input clk;

  wire scan_en_low;
  wire [5:0] tag;
  wire ready;
  wire ready_held;
  wire [127:0] out_data;
  wire [3:0] out_held;
  wire [7:0] bus;
  wire [7:0] bus_next;

  wire clk_root;
  wire clk_engine;
  wire clk_west;
  wire clk_east;
  wire clk_south;
  wire clk_north;

  TIELOx1_ASAP7_75t_R tie_scan_en (.L(scan_en_low));

  // Clock buffers: two repeaters up to the block's clock pin, and one for each group of registers
  BUFx16f_ASAP7_75t_R clk_buffer_root (.A(clk), .Y(clk_root));
  BUFx16f_ASAP7_75t_R clk_buffer_engine (.A(clk_root), .Y(clk_engine));
  BUFx4_ASAP7_75t_R clk_buffer_west (.A(clk), .Y(clk_west));
  BUFx4_ASAP7_75t_R clk_buffer_east (.A(clk), .Y(clk_east));
  BUFx4_ASAP7_75t_R clk_buffer_south (.A(clk), .Y(clk_south));
  BUFx4_ASAP7_75t_R clk_buffer_north (.A(clk), .Y(clk_north));

  match_engine u_engine (.core_clk(clk_engine), .scan_en(scan_en_low), .in_tag(tag), .in_ready(ready), .out_data(out_data));

  // West of the block
  DFFHQNx1_ASAP7_75t_R tag_reg_0 (.CLK(clk_west), .D(tag[0]), .QN(tag[0]));
  DFFHQNx1_ASAP7_75t_R tag_reg_1 (.CLK(clk_west), .D(tag[1]), .QN(tag[1]));
  DFFHQNx1_ASAP7_75t_R tag_reg_2 (.CLK(clk_west), .D(tag[2]), .QN(tag[2]));
  DFFHQNx1_ASAP7_75t_R tag_reg_3 (.CLK(clk_west), .D(tag[3]), .QN(tag[3]));
  DFFHQNx1_ASAP7_75t_R tag_reg_4 (.CLK(clk_west), .D(tag[4]), .QN(tag[4]));
  DFFHQNx1_ASAP7_75t_R tag_reg_5 (.CLK(clk_west), .D(tag[5]), .QN(tag[5]));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk_west), .D(ready), .QN(ready_held));

  // East of the block
  DFFHQNx1_ASAP7_75t_R out_reg_0 (.CLK(clk_east), .D(out_data[0]), .QN(out_held[0]));
  DFFHQNx1_ASAP7_75t_R out_reg_1 (.CLK(clk_east), .D(out_data[1]), .QN(out_held[1]));
  DFFHQNx1_ASAP7_75t_R out_reg_2 (.CLK(clk_east), .D(out_data[2]), .QN(out_held[2]));
  DFFHQNx1_ASAP7_75t_R out_reg_3 (.CLK(clk_east), .D(out_data[3]), .QN(out_held[3]));

  // South and north of the block
  DFFHQNx1_ASAP7_75t_R bus_launch_0 (.CLK(clk_south), .D(bus[0]), .QN(bus[0]));
  DFFHQNx1_ASAP7_75t_R bus_launch_1 (.CLK(clk_south), .D(bus[1]), .QN(bus[1]));
  DFFHQNx1_ASAP7_75t_R bus_launch_2 (.CLK(clk_south), .D(bus[2]), .QN(bus[2]));
  DFFHQNx1_ASAP7_75t_R bus_launch_3 (.CLK(clk_south), .D(bus[3]), .QN(bus[3]));
  DFFHQNx1_ASAP7_75t_R bus_launch_4 (.CLK(clk_south), .D(bus[4]), .QN(bus[4]));
  DFFHQNx1_ASAP7_75t_R bus_launch_5 (.CLK(clk_south), .D(bus[5]), .QN(bus[5]));
  DFFHQNx1_ASAP7_75t_R bus_launch_6 (.CLK(clk_south), .D(bus[6]), .QN(bus[6]));
  DFFHQNx1_ASAP7_75t_R bus_launch_7 (.CLK(clk_south), .D(bus[7]), .QN(bus[7]));
  DFFHQNx1_ASAP7_75t_R bus_capture_0 (.CLK(clk_north), .D(bus[0]), .QN(bus_next[0]));
  DFFHQNx1_ASAP7_75t_R bus_capture_1 (.CLK(clk_north), .D(bus[1]), .QN(bus_next[1]));
  DFFHQNx1_ASAP7_75t_R bus_capture_2 (.CLK(clk_north), .D(bus[2]), .QN(bus_next[2]));
  DFFHQNx1_ASAP7_75t_R bus_capture_3 (.CLK(clk_north), .D(bus[3]), .QN(bus_next[3]));
  DFFHQNx1_ASAP7_75t_R bus_capture_4 (.CLK(clk_north), .D(bus[4]), .QN(bus_next[4]));
  DFFHQNx1_ASAP7_75t_R bus_capture_5 (.CLK(clk_north), .D(bus[5]), .QN(bus_next[5]));
  DFFHQNx1_ASAP7_75t_R bus_capture_6 (.CLK(clk_north), .D(bus[6]), .QN(bus_next[6]));
  DFFHQNx1_ASAP7_75t_R bus_capture_7 (.CLK(clk_north), .D(bus[7]), .QN(bus_next[7]));
endmodule
