// Hand-written case for scripts/unit_compare.py: base.v with a connection
// by position, which the script does not read.
module ecc_error_log(clk, rst, line_valid, events);
  input clk;
  input rst;
  input line_valid;
  output [1:0] events;
  wire _101_;
  wire _102_;
  INVx1_ASAP7_75t_R _201_ (
    .Y(_101_),
    .A(rst)
  );
  AND2x2_ASAP7_75t_R _202_ (
    .Y(_102_),
    .A(line_valid),
    .B(_101_)
  );
  DFFHQNx1_ASAP7_75t_R \events[0]$_DFF_P_  (
    .CLK(clk),
    .D(_102_),
    .QN(events[0])
  );
  TIELOx1_ASAP7_75t_L _203_ (
    .L(events[1])
  );
endmodule

module ecc_merge(buffer_data, read_data, use_read_data, merged);
  input [1:0] buffer_data;
  input [1:0] read_data;
  input use_read_data;
  output [1:0] merged;
  AO22x1_ASAP7_75t_R _301_ (
    .Y(merged[0]),
    .A1(buffer_data[0]),
    .A2(use_read_data),
    .B1(read_data[0]),
    .B2(use_read_data)
  );
  AO22x1_ASAP7_75t_R _302_ (
    merged[1],
    .A1(buffer_data[1]),
    .A2(use_read_data),
    .B1(read_data[1]),
    .B2(use_read_data)
  );
endmodule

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
  INVx2_ASAP7_75t_SL _401_ (
    .Y(rst),
    .A(rst_core_n)
  );
  ecc_error_log \u_sub_a.u_error_log  (
    .clk(clk_core),
    .rst(rst),
    .line_valid(line_valid),
    .events(events)
  );
  ecc_merge \u_sub_a.u_merge  (
    .buffer_data(buffer_data),
    .read_data(read_data),
    .use_read_data(use_read_data),
    .merged(merged)
  );
endmodule
