// Hand-written case for scripts/unit_compare.py: a flat netlist whose cell
// names begin with the unit path, and two cells of the top level.
module buddleia_ecc(clk_core, rst_core_n, line_valid, buffer_data, read_data, use_read_data, merged, events);
  input clk_core;
  input rst_core_n;
  input line_valid;
  input [1:0] buffer_data;
  input [1:0] read_data;
  input use_read_data;
  output [1:0] merged;
  output [1:0] events;
  wire rst;
  wire _501_;
  wire \u_sub_a.u_error_log._101_ ;
  wire \u_sub_a.u_error_log._102_ ;
  INVx2_ASAP7_75t_SL _401_ (
    .Y(rst),
    .A(rst_core_n)
  );
  BUFx2_ASAP7_75t_R _402_ (
    .Y(_501_),
    .A(use_read_data)
  );
  INVx1_ASAP7_75t_R \u_sub_a.u_error_log._201_  (
    .Y(\u_sub_a.u_error_log._101_ ),
    .A(rst)
  );
  AND2x2_ASAP7_75t_R \u_sub_a.u_error_log._202_  (
    .Y(\u_sub_a.u_error_log._102_ ),
    .A(line_valid),
    .B(\u_sub_a.u_error_log._101_ )
  );
  DFFHQNx1_ASAP7_75t_R \u_sub_a.u_error_log.events[0]$_DFF_P_  (
    .CLK(clk_core),
    .D(\u_sub_a.u_error_log._102_ ),
    .QN(events[0])
  );
  TIELOx1_ASAP7_75t_L \u_sub_a.u_error_log._203_  (
    .L(events[1])
  );
  AO22x1_ASAP7_75t_R \u_sub_a.u_merge._301_  (
    .Y(merged[0]),
    .A1(buffer_data[0]),
    .A2(_501_),
    .B1(read_data[0]),
    .B2(_501_)
  );
  AO22x1_ASAP7_75t_R \u_sub_a.u_merge._302_  (
    .Y(merged[1]),
    .A1(buffer_data[1]),
    .A2(_501_),
    .B1(read_data[1]),
    .B2(_501_)
  );
endmodule
