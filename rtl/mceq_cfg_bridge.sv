// Configuration bridge between the ring and core domains
//
// The ring half holds a request's fields and flips a request toggle, which the
// core half sees through a two-flop synchronizer. The core half takes the
// fields, serves a top register at once or a carrier through its cfg port, and
// flips an acknowledge toggle that returns the same way, and the held fields
// never change while the two toggles disagree. Each half is also reset from a
// synchronized copy of the other domain's reset, so the toggles agree when both
// run again, and while the core is down the ring half answers by itself.
module mceq_cfg_bridge (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_arst_n,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_arst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         complete,
  output logic [1:0]   complete_status,
  output logic [31:0]  complete_data,
  output logic         top_access,
  output logic         top_write,
  output logic [11:0]  top_address,
  output logic [31:0]  top_wdata,
  input  logic [31:0]  top_rdata,
  input  logic         top_error,
  input  logic [7:0]   carrier_state,
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata
);

  localparam logic [1:0] STATUS_OK = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd3;

  localparam logic [1:0] CARRIER_RESET = 2'd1;
  localparam logic [1:0] CARRIER_RUN = 2'd2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DECIDE = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;

  logic        core_alive_sync;
  logic        core_down;
  logic        ring_half_rst;
  logic        ring_alive_sync;
  logic        ring_down;
  logic        core_half_rst;

  logic        request_toggle_q;
  logic        waiting_q;
  logic        error_pending_q;
  logic        held_clk;
  logic        held_write_q;
  logic [15:0] held_address_q;
  logic [31:0] held_data_q;
  logic        acknowledge_sync;

  logic        request_sync;
  logic [1:0]  state_q;
  logic        taken_toggle_q;
  logic        acknowledge_toggle_q;
  logic        take;
  logic        access_clk;
  logic        access_write_q;
  logic [15:0] access_address_q;
  logic [31:0] access_data_q;
  logic [3:0]  target;
  logic        carrier_target;
  logic [1:0]  carrier_index;
  logic [1:0]  target_state;
  logic        deciding;
  logic        answer;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic [3:0]  cfg_req_next;
  logic [3:0]  cfg_req_q;
  logic        result_clk;
  logic [1:0]  result_status_q;
  logic [31:0] result_data_q;

  // cross-domain resets
  mceq_sync #(
    .WIDTH(1),
    .CLEAR(1'b0)
  ) u_core_alive_sync (
    .clk    (ring_clk),
    .clear_n(1'b1),
    .d      (core_arst_n),
    .q      (core_alive_sync)
  );

  mceq_sync #(
    .WIDTH(1),
    .CLEAR(1'b0)
  ) u_ring_alive_sync (
    .clk    (core_clk),
    .clear_n(1'b1),
    .d      (ring_arst_n),
    .q      (ring_alive_sync)
  );

  assign core_down = test_mode ? !core_arst_n : !core_alive_sync;
  assign ring_down = test_mode ? !ring_arst_n : !ring_alive_sync;
  assign ring_half_rst = ring_rst || core_down;
  assign core_half_rst = core_rst || ring_down;

  // ring half
  always_ff @(posedge ring_clk) begin
    if (ring_half_rst) begin
      request_toggle_q <= 1'b0;
      waiting_q <= 1'b0;
    end else if (request) begin
      request_toggle_q <= !request_toggle_q;
      waiting_q <= 1'b1;
    end else if (complete) begin
      waiting_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      error_pending_q <= 1'b0;
    end else begin
      error_pending_q <= request && core_down;
    end
  end

  mceq_clock_gate u_held_gate (
    .clk    (ring_clk),
    .en     (request),
    .test_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write_q <= request_write;
    held_address_q <= request_address;
    held_data_q <= request_data;
  end

  mceq_sync #(
    .WIDTH(1),
    .CLEAR(1'b0)
  ) u_acknowledge_sync (
    .clk    (ring_clk),
    .clear_n(1'b1),
    .d      (acknowledge_toggle_q),
    .q      (acknowledge_sync)
  );

  // The core's reset clears its acknowledge toggle, which can look like an
  // answer in the very cycle that core_down rises, so core_down wins and the
  // request ends with the timeout status.
  assign complete = error_pending_q || (waiting_q && (core_down || acknowledge_sync == request_toggle_q));
  assign complete_status = error_pending_q ? STATUS_ERROR : (core_down ? STATUS_TIMEOUT : result_status_q);
  assign complete_data = (error_pending_q || core_down) ? '0 : result_data_q;

  // core half
  mceq_sync #(
    .WIDTH(1),
    .CLEAR(1'b0)
  ) u_request_sync (
    .clk    (core_clk),
    .clear_n(1'b1),
    .d      (request_toggle_q),
    .q      (request_sync)
  );

  assign take = state_q == IDLE && request_sync != taken_toggle_q;

  mceq_clock_gate u_access_gate (
    .clk    (core_clk),
    .en     (take),
    .test_en(scan_en),
    .gclk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= held_write_q;
    access_address_q <= held_address_q;
    access_data_q <= held_data_q;
  end

  // target decode
  assign target = access_address_q[15:12];
  assign carrier_target = target >= 4'd1 && target <= 4'd4;
  assign carrier_index = 2'(target - 4'd1);
  assign target_state = carrier_state[2*carrier_index +: 2];
  assign deciding = state_q == DECIDE;
  assign top_access = deciding && target == 4'd0;

  // decision and answer
  always_comb begin
    answer = 1'b0;
    answer_status = STATUS_OK;
    answer_data = '0;
    cfg_req_next = '0;
    if (deciding) begin
      if (target == 4'd0) begin
        answer = 1'b1;
        answer_status = top_error ? STATUS_ERROR : STATUS_OK;
        answer_data = top_error ? '0 : top_rdata;
      end else if (!carrier_target) begin
        answer = 1'b1;
        answer_status = STATUS_ERROR;
      end else if (target_state == CARRIER_RUN) begin
        cfg_req_next[carrier_index] = 1'b1;
      end else if (target_state != CARRIER_RESET) begin
        answer = 1'b1;
        answer_status = STATUS_ERROR;
      end
    end else if (state_q == WAIT && cfg_ack[carrier_index]) begin
      answer = 1'b1;
      answer_data = cfg_rdata[32*carrier_index +: 32];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_half_rst) begin
      state_q <= IDLE;
      taken_toggle_q <= 1'b0;
      acknowledge_toggle_q <= 1'b0;
      cfg_req_q <= '0;
    end else begin
      cfg_req_q <= cfg_req_next;
      if (take) begin
        state_q <= DECIDE;
        taken_toggle_q <= request_sync;
      end else if (answer) begin
        state_q <= IDLE;
        acknowledge_toggle_q <= !acknowledge_toggle_q;
      end else if (cfg_req_next != '0) begin
        state_q <= WAIT;
      end
    end
  end

  mceq_clock_gate u_result_gate (
    .clk    (core_clk),
    .en     (answer),
    .test_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_status_q <= answer_status;
    result_data_q <= answer_data;
  end

  // ports toward the core
  assign top_write = access_write_q;
  assign top_address = access_address_q[11:0];
  assign top_wdata = access_data_q;
  assign cfg_req = cfg_req_q;
  assign cfg_write = access_write_q;
  assign cfg_addr = access_address_q[7:0];
  assign cfg_wdata = access_data_q;

endmodule
