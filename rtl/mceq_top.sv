// Corvina-MCEQ top level
//
// Four carrier partitions sit behind their own root clock gates, fed by the
// input stations and drained by the output stations, and exchange tentative
// decisions with each other and with the adjacent instances. The ring node and
// the bridge carry configuration from the ring domain into the top registers
// and the partitions, and the monitor measures each carrier's error power.
module mceq_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [3:0]   smp_valid,
  input  logic [255:0] smp_data,
  output logic [3:0]   soft_valid,
  output logic [255:0] soft_data,
  input  logic         adjw_dec_in_valid,
  input  logic [15:0]  adjw_dec_in,
  output logic         adjw_dec_out_valid,
  output logic [15:0]  adjw_dec_out,
  input  logic         adje_dec_in_valid,
  input  logic [15:0]  adje_dec_in,
  output logic         adje_dec_out_valid,
  output logic [15:0]  adje_dec_out,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [7:0]   ring_out_data,
  input  logic [3:0]   ring_node_id,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 18:16 feed the top's own chains, which the flow stitches
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  logic         core_arst_n;
  logic         core_rst;
  logic         ring_arst_n;
  logic         ring_rst;

  logic [7:0]   carrier_state;
  logic [3:0]   clock_on;
  logic [3:0]   input_open;
  logic [3:0]   output_open;
  logic [3:0]   partition_rst;
  logic [3:0]   carrier_clk;

  logic [3:0]   station_valid;
  logic [255:0] station_data;
  logic [3:0]   carrier_soft_valid;
  logic [255:0] carrier_soft_data;
  logic [3:0]   soft_valid_q;

  logic [3:0]   dec_valid;
  logic [63:0]  dec_data;
  logic [3:0]   low_valid;
  logic [63:0]  low_data;
  logic [3:0]   high_valid;
  logic [63:0]  high_data;
  logic         west_out_valid;
  logic         east_out_valid;

  logic [3:0]   carrier_en;
  logic [1:0]   link_en;
  logic [4:0]   mon_window;
  logic [127:0] mon_power;

  logic         ring_valid;
  logic         request;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic         complete;
  logic [1:0]   complete_status;
  logic [31:0]  complete_data;
  logic         top_access;
  logic         top_write;
  logic [11:0]  top_address;
  logic [31:0]  top_wdata;
  logic [31:0]  top_rdata;
  logic         top_error;
  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;

  // resets
  mceq_reset_sync #(
    .HOLD_CYCLES(16)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .arst_n   (core_arst_n),
    .rst      (core_rst)
  );

  mceq_reset_sync #(
    .HOLD_CYCLES(0)
  ) u_ring_reset (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .test_mode(test_mode),
    .arst_n   (ring_arst_n),
    .rst      (ring_rst)
  );

  // carrier controller and root gates
  mceq_carrier_ctrl u_carrier_ctrl (
    .clk          (core_clk),
    .rst          (core_rst),
    .carrier_en   (carrier_en),
    .carrier_state(carrier_state),
    .clock_on     (clock_on),
    .input_open   (input_open),
    .output_open  (output_open),
    .partition_rst(partition_rst)
  );

  mceq_clock_gate u_carrier_gate0 (
    .clk    (core_clk),
    .en     (clock_on[0]),
    .test_en(scan_en),
    .gclk   (carrier_clk[0])
  );

  mceq_clock_gate u_carrier_gate1 (
    .clk    (core_clk),
    .en     (clock_on[1]),
    .test_en(scan_en),
    .gclk   (carrier_clk[1])
  );

  mceq_clock_gate u_carrier_gate2 (
    .clk    (core_clk),
    .en     (clock_on[2]),
    .test_en(scan_en),
    .gclk   (carrier_clk[2])
  );

  mceq_clock_gate u_carrier_gate3 (
    .clk    (core_clk),
    .en     (clock_on[3]),
    .test_en(scan_en),
    .gclk   (carrier_clk[3])
  );

  // stations
  mceq_in_station u_in_station (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .open         (input_open),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .station_valid(station_valid),
    .station_data (station_data)
  );

  mceq_out_station u_out_station (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .open         (output_open),
    .carrier_valid(carrier_soft_valid),
    .carrier_data (carrier_soft_data),
    .station_valid(soft_valid_q),
    .station_data (soft_data)
  );

  // decision exchange
  mceq_exchange u_exchange (
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .open          (output_open),
    .link_en       (link_en),
    .west_in_valid (adjw_dec_in_valid),
    .west_in_data  (adjw_dec_in),
    .east_in_valid (adje_dec_in_valid),
    .east_in_data  (adje_dec_in),
    .low_valid     (low_valid),
    .low_data      (low_data),
    .high_valid    (high_valid),
    .high_data     (high_data),
    .west_out_valid(west_out_valid),
    .west_out_data (adjw_dec_out),
    .east_out_valid(east_out_valid),
    .east_out_data (adje_dec_out)
  );

  // partitions
  mceq_carrier u_carrier0 (
    .clk       (carrier_clk[0]),
    .rst       (partition_rst[0]),
    .smp_valid (station_valid[0]),
    .smp_data  (station_data[63:0]),
    .soft_valid(carrier_soft_valid[0]),
    .soft_data (carrier_soft_data[63:0]),
    .dec_valid (dec_valid[0]),
    .dec_data  (dec_data[15:0]),
    .nlo_valid (low_valid[0]),
    .nlo_data  (low_data[15:0]),
    .nhi_valid (high_valid[0]),
    .nhi_data  (high_data[15:0]),
    .cfg_req   (cfg_req[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[31:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  mceq_carrier u_carrier1 (
    .clk       (carrier_clk[1]),
    .rst       (partition_rst[1]),
    .smp_valid (station_valid[1]),
    .smp_data  (station_data[127:64]),
    .soft_valid(carrier_soft_valid[1]),
    .soft_data (carrier_soft_data[127:64]),
    .dec_valid (dec_valid[1]),
    .dec_data  (dec_data[31:16]),
    .nlo_valid (low_valid[1]),
    .nlo_data  (low_data[31:16]),
    .nhi_valid (high_valid[1]),
    .nhi_data  (high_data[31:16]),
    .cfg_req   (cfg_req[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[63:32]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  mceq_carrier u_carrier2 (
    .clk       (carrier_clk[2]),
    .rst       (partition_rst[2]),
    .smp_valid (station_valid[2]),
    .smp_data  (station_data[191:128]),
    .soft_valid(carrier_soft_valid[2]),
    .soft_data (carrier_soft_data[191:128]),
    .dec_valid (dec_valid[2]),
    .dec_data  (dec_data[47:32]),
    .nlo_valid (low_valid[2]),
    .nlo_data  (low_data[47:32]),
    .nhi_valid (high_valid[2]),
    .nhi_data  (high_data[47:32]),
    .cfg_req   (cfg_req[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[95:64]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  mceq_carrier u_carrier3 (
    .clk       (carrier_clk[3]),
    .rst       (partition_rst[3]),
    .smp_valid (station_valid[3]),
    .smp_data  (station_data[255:192]),
    .soft_valid(carrier_soft_valid[3]),
    .soft_data (carrier_soft_data[255:192]),
    .dec_valid (dec_valid[3]),
    .dec_data  (dec_data[63:48]),
    .nlo_valid (low_valid[3]),
    .nlo_data  (low_data[63:48]),
    .nhi_valid (high_valid[3]),
    .nhi_data  (high_data[63:48]),
    .cfg_req   (cfg_req[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[127:96]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  assign scan_out[18:16] = '0;

  // error-power monitor
  mceq_monitor u_monitor (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .window    (mon_window),
    .soft_valid(soft_valid_q),
    .soft_data (soft_data),
    .power     (mon_power)
  );

  // top registers
  mceq_top_regs u_top_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .access       (top_access),
    .write        (top_write),
    .address      (top_address),
    .wdata        (top_wdata),
    .rdata        (top_rdata),
    .error        (top_error),
    .carrier_en   (carrier_en),
    .link_en      (link_en),
    .mon_window   (mon_window),
    .carrier_state(carrier_state),
    .mon_power    (mon_power)
  );

  // control ring
  mceq_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .node_id        (ring_node_id),
    .in_valid       (ring_in_valid),
    .in_sop         (ring_in_sop),
    .in_data        (ring_in_data),
    .out_valid      (ring_valid),
    .out_sop        (ring_out_sop),
    .out_data       (ring_out_data),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .complete       (complete),
    .complete_status(complete_status),
    .complete_data  (complete_data)
  );

  mceq_cfg_bridge u_cfg_bridge (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_arst_n    (ring_arst_n),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_arst_n    (core_arst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .complete       (complete),
    .complete_status(complete_status),
    .complete_data  (complete_data),
    .top_access     (top_access),
    .top_write      (top_write),
    .top_address    (top_address),
    .top_wdata      (top_wdata),
    .top_rdata      (top_rdata),
    .top_error      (top_error),
    .carrier_state  (carrier_state),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // The asynchronous stage masks the output valids, so they fall as soon as a
  // reset port does, before the synchronous reset reaches the registers.
  assign soft_valid = soft_valid_q & {4{core_arst_n}};
  assign adjw_dec_out_valid = west_out_valid && core_arst_n;
  assign adje_dec_out_valid = east_out_valid && core_arst_n;
  assign ring_out_valid = ring_valid && ring_arst_n;

endmodule
