// Control ring node
//
// Every byte runs through a 16-stage line and leaves exactly 16 ring cycles
// after it entered, with its valid and sop. A parser at the line's input frames
// packets by sop, gives each packet for this node one of four contexts and
// queues its request, and the requests go to the bridge one at a time in packet
// order. A rewriter at the line's output replaces the data bytes of a read that
// was answered in time and the status byte of every packet that holds a context.
module mceq_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  node_id,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic [7:0]  out_data,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        complete,
  input  logic [1:0]  complete_status,
  input  logic [31:0] complete_data
);

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd3;

  logic [16:1]       line_valid;
  logic [16:1]       line_sop;
  logic [16:1][7:0]  line_data;
  logic [15:4]       line_tag;
  logic [7:0]        out_byte;

  logic              byte_sop;
  logic              byte_live;
  logic [2:0]        byte_position;
  logic              frame_live_q;
  logic [2:0]        frame_position_q;
  logic              header_mine_q;
  logic              header_write_q;
  logic              packet_held_q;
  logic [1:0]        packet_index_q;
  logic              read_ready;
  logic              write_ready;
  logic              read_accepted;
  logic              write_accepted;
  logic              accepted;
  logic              read_whole;
  logic [15:0]       line_address;
  logic [31:0]       line_wdata;

  logic [2:0]        allocate_pointer_q;
  logic [2:0]        issue_pointer_q;
  logic [2:0]        pass_pointer_q;
  logic [2:0]        free_pointer_q;
  logic              full;
  logic              pending;
  logic              in_service_q;
  logic [1:0]        service_index_q;
  logic              releasing;

  logic [3:0]        context_write_q;
  logic [3:0]        context_intact_q;
  logic [3:0]        context_done_q;
  logic [1:0]        context_status [4];
  logic [15:0]       context_address [4];
  logic [31:0]       context_data [4];

  logic              rewrite_active_q;
  logic [2:0]        rewrite_position_q;
  logic [1:0]        rewrite_index_q;
  logic              served_q;
  logic              header_out;
  logic              rewriting;
  logic              completing;
  logic              finished;
  logic [1:0]        result_status;
  logic [31:0]       result_data;
  logic              served;

  // line
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_sop <= '0;
      line_data <= '0;
      line_tag <= '0;
    end else begin
      line_valid <= {line_valid[15:1], in_valid};
      line_sop <= {line_sop[15:1], in_sop};
      line_data <= {out_byte, line_data[14:1], in_data};
      line_tag[4] <= read_accepted;
      line_tag[8:5] <= line_tag[7:4];
      line_tag[9] <= line_tag[8] || write_accepted;
      line_tag[15:10] <= line_tag[14:9];
    end
  end

  assign out_valid = line_valid[16];
  assign out_sop = line_sop[16];
  assign out_data = line_data[16];

  // framing at stage 1
  assign byte_sop = line_valid[1] && line_sop[1];
  assign byte_live = byte_sop || (line_valid[1] && frame_live_q && frame_position_q != 3'd7);
  assign byte_position = byte_sop ? 3'd0 : frame_position_q + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_live_q <= 1'b0;
      frame_position_q <= '0;
      header_mine_q <= 1'b0;
      header_write_q <= 1'b0;
    end else begin
      frame_live_q <= byte_live;
      frame_position_q <= byte_position;
      if (byte_sop) begin
        header_mine_q <= line_data[1][3:0] == node_id && (line_data[1][7:4] == OP_READ || line_data[1][7:4] == OP_WRITE);
        header_write_q <= line_data[1][7:4] == OP_WRITE;
      end
    end
  end

  // A read is ready with address byte 2 at stage 1, a write with byte 7, so
  // its fields still sit at fixed stages of the line.
  assign read_ready = byte_live && byte_position == 3'd2 && header_mine_q && !header_write_q;
  assign write_ready = byte_live && byte_position == 3'd7 && header_mine_q && header_write_q;
  assign read_whole = byte_live && byte_position == 3'd7 && header_mine_q && !header_write_q && packet_held_q;
  assign read_accepted = read_ready && !full;
  assign write_accepted = write_ready && !full;
  assign accepted = read_accepted || write_accepted;
  assign line_address = header_write_q ? {line_data[7], line_data[6]} : {line_data[2], line_data[1]};
  assign line_wdata = {line_data[5], line_data[4], line_data[3], line_data[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_held_q <= 1'b0;
      packet_index_q <= '0;
    end else if (read_accepted) begin
      packet_held_q <= 1'b1;
      packet_index_q <= allocate_pointer_q[1:0];
    end else if (byte_sop) begin
      packet_held_q <= 1'b0;
    end
  end

  // request order
  assign full = allocate_pointer_q == {!free_pointer_q[2], free_pointer_q[1:0]};
  assign pending = issue_pointer_q != allocate_pointer_q;
  assign request = (pending || accepted) && (!in_service_q || complete);
  assign request_write = pending ? context_write_q[issue_pointer_q[1:0]] : header_write_q;
  assign request_address = pending ? context_address[issue_pointer_q[1:0]] : line_address;
  assign request_data = pending ? context_data[issue_pointer_q[1:0]] : line_wdata;
  assign releasing = free_pointer_q != pass_pointer_q && context_done_q[free_pointer_q[1:0]]
                     && !(rewrite_active_q && rewrite_index_q == free_pointer_q[1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_pointer_q <= '0;
      issue_pointer_q <= '0;
      free_pointer_q <= '0;
      in_service_q <= 1'b0;
      service_index_q <= '0;
    end else begin
      if (accepted) begin
        allocate_pointer_q <= allocate_pointer_q + 3'd1;
      end
      if (request) begin
        issue_pointer_q <= issue_pointer_q + 3'd1;
        service_index_q <= issue_pointer_q[1:0];
      end
      if (releasing) begin
        free_pointer_q <= free_pointer_q + 3'd1;
      end
      in_service_q <= request || (in_service_q && !complete);
    end
  end

  // contexts
  for (genvar k = 0; k < 4; k++) begin : g_context
    logic        allocating;
    logic        answering;
    logic        context_clk;
    logic [1:0]  status_q;
    logic [15:0] address_q;
    logic [31:0] data_q;

    assign allocating = accepted && allocate_pointer_q[1:0] == 2'(k);
    assign answering = complete && service_index_q == 2'(k);

    always_ff @(posedge clk) begin
      if (rst) begin
        context_write_q[k] <= 1'b0;
        context_intact_q[k] <= 1'b0;
        context_done_q[k] <= 1'b0;
      end else if (allocating) begin
        context_write_q[k] <= header_write_q;
        context_intact_q[k] <= header_write_q;
        context_done_q[k] <= 1'b0;
      end else begin
        if (read_whole && packet_index_q == 2'(k)) begin
          context_intact_q[k] <= 1'b1;
        end
        if (answering) begin
          context_done_q[k] <= 1'b1;
        end
      end
    end

    mceq_clock_gate u_context_gate (
      .clk    (clk),
      .en     (allocating || answering),
      .test_en(scan_en),
      .gclk   (context_clk)
    );

    // A write's data is needed only until it is issued, and a read's slot
    // only from its answer on, so the two share one field.
    always_ff @(posedge context_clk) begin
      if (allocating) begin
        address_q <= line_address;
        data_q <= line_wdata;
      end else begin
        status_q <= complete_status;
        data_q <= complete_data;
      end
    end

    assign context_status[k] = status_q;
    assign context_address[k] = address_q;
    assign context_data[k] = data_q;
  end

  // rewriter at stage 15
  assign header_out = line_tag[15];
  assign rewriting = rewrite_active_q && !header_out;
  assign completing = complete && service_index_q == rewrite_index_q;
  assign finished = context_done_q[rewrite_index_q] || completing;
  assign result_status = completing ? complete_status : context_status[rewrite_index_q];
  assign result_data = completing ? complete_data : context_data[rewrite_index_q];
  assign served = rewrite_position_q == 3'd3
                  ? context_intact_q[rewrite_index_q] && !context_write_q[rewrite_index_q] && finished && result_status != STATUS_TIMEOUT
                  : served_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rewrite_active_q <= 1'b0;
      rewrite_position_q <= '0;
      rewrite_index_q <= '0;
      pass_pointer_q <= '0;
      served_q <= 1'b0;
    end else if (header_out) begin
      rewrite_active_q <= 1'b1;
      rewrite_position_q <= 3'd1;
      rewrite_index_q <= pass_pointer_q[1:0];
      pass_pointer_q <= pass_pointer_q + 3'd1;
    end else if (rewrite_active_q) begin
      rewrite_position_q <= rewrite_position_q + 3'd1;
      if (rewrite_position_q == 3'd7) begin
        rewrite_active_q <= 1'b0;
      end
      if (rewrite_position_q == 3'd3) begin
        served_q <= served;
      end
    end
  end

  always_comb begin
    out_byte = line_data[15];
    if (rewriting && context_intact_q[rewrite_index_q]) begin
      if (rewrite_position_q == 3'd7) begin
        if (context_write_q[rewrite_index_q]) begin
          out_byte = {6'd0, finished ? result_status : STATUS_TIMEOUT};
        end else begin
          out_byte = {6'd0, served_q ? result_status : STATUS_TIMEOUT};
        end
      end else if (served) begin
        case (rewrite_position_q)
          3'd3: out_byte = result_data[31:24];
          3'd4: out_byte = result_data[23:16];
          3'd5: out_byte = result_data[15:8];
          3'd6: out_byte = result_data[7:0];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
