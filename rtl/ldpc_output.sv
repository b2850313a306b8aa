// Decoded frame output

module ldpc_output
  import ldpc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          status_valid,
  output logic          status_ready,
  input  frame_status_t status,
  input  logic [11:0]   status_weight,

  output logic          read_request,
  output logic          read_bank,
  output logic [1:0]    read_part,
  output logic [7:0]    read_row,
  input  logic          read_grant,
  // Bits 63:32 of a decision word are always 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          field_release,
  output logic          field_release_index,

  output logic          out_valid,
  input  logic          out_ready,
  output logic          out_last,
  output logic [63:0]   out_data
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_FILL,
    STATE_SEND,
    STATE_STATUS
  } state_t;

  localparam int BEATS = 9;

  state_t state;

  logic [4:0] column;
  logic [5:0] position;
  logic [7:0] row_base;
  logic [3:0] beat;
  logic last_column;
  logic last_position;
  logic last_beat;

  logic read_pending;
  logic [5:0] read_position;
  logic [LANES-1:0] read_word;
  logic write_pending;
  logic [5:0] write_position;

  logic [POSITIONS-1:0][LANES-1:0] buffer;
  logic [BEATS-1:0][63:0] column_beats;
  logic [63:0] status_word;
  logic high_error;

  logic beat_push;
  logic [63:0] beat_data;
  logic beat_last;
  logic skid_valid;
  logic skid_last;
  logic [63:0] skid_data;

  // Status queue, with the weight in an array beside the status fields
  frame_status_t [1:0] queue;
  logic [1:0][11:0] queue_weight;
  frame_status_t head;
  logic [11:0] head_weight;
  logic [1:0] queue_count;
  logic status_push;
  logic status_pop;

  assign status_ready = queue_count != 2'd2;
  assign status_push = status_valid && status_ready;
  assign status_pop = state == STATE_STATUS && beat_push;
  assign head = queue[0];
  assign head_weight = queue_weight[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (status_push && !status_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (status_pop && !status_push) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_push && (queue_count == 2'd0 || status_pop)) begin
      queue[0] <= status;
      queue_weight[0] <= status_weight;
    end else if (status_pop) begin
      queue[0] <= queue[1];
      queue_weight[0] <= queue_weight[1];
    end
    if (status_push && queue_count == 2'd1 && !status_pop) begin
      queue[1] <= status;
      queue_weight[1] <= status_weight;
    end
  end

  // Frame sequence
  assign last_column = column == 5'(DATA_COLUMNS - 1);
  assign last_position = position == 6'(POSITIONS - 1);
  assign last_beat = beat == 4'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (queue_count != 2'd0) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (read_grant && last_position) begin
            state <= STATE_FILL;
          end
        end
        STATE_FILL: begin
          if (!read_pending) begin
            state <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          if (beat_push && last_beat) begin
            state <= last_column ? STATE_STATUS : STATE_READ;
          end
        end
        STATE_STATUS: begin
          if (beat_push) begin
            state <= queue_count == 2'd2 ? STATE_READ : STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Read addresses
  assign read_request = state == STATE_READ;
  assign read_bank = position[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 5'd0;
      position <= 6'd0;
      read_part <= 2'd0;
      row_base <= 8'd0;
      read_row <= 8'd0;
    end else begin
      if (read_request && read_grant) begin
        position <= last_position ? 6'd0 : position + 6'd1;
        if (position[0]) begin
          read_row <= read_row + 8'd1;
        end
      end

      // Step to the next column, or back to column 0 after the last
      if (state == STATE_SEND && beat_push && last_beat) begin
        column <= column + 5'd1;
        if (last_column) begin
          read_part <= 2'd0;
          row_base <= 8'd0;
          read_row <= 8'd0;
        end else if (read_part == 2'd2) begin
          read_part <= 2'd0;
          row_base <= row_base + 8'd18;
          read_row <= row_base + 8'd18;
        end else begin
          read_part <= read_part + 2'd1;
          read_row <= row_base;
        end
      end
    end
  end

  // Release the field after its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_release <= 1'b0;
    end else begin
      field_release <= read_request && read_grant && last_position && last_column;
    end
  end

  always_ff @(posedge clk) begin
    field_release_index <= head.field;
  end

  // Read data pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending <= read_request && read_grant;
      write_pending <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_position <= position;
    write_position <= read_position;
    read_word <= head.field ? read_data[31:16] : read_data[15:0];
  end

  // Column buffer, one gated bank per position
  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    logic gated_clk;
    logic [LANES-1:0] bits;

    ldpc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_pending && write_position == 6'(p)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= read_word;
    end

    assign buffer[p] = bits;
  end

  // Corner turn: lane l, position p is column bit 36 l + p
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        column_beats[(POSITIONS * l + p) / 64][(POSITIONS * l + p) % 64] = buffer[p][l];
      end
    end
  end

  // Flag a weight of 288 or more
  assign high_error = head_weight >= 12'd288;

  // Beat select
  assign status_word = {20'd0, head_weight, high_error, head.length_error, head.switch_pass, head.switched, head.passed, head.passes, head.tag};
  assign beat_push = (state == STATE_SEND || state == STATE_STATUS) && !skid_valid;
  assign beat_last = state == STATE_STATUS;
  assign beat_data = beat_last ? status_word : column_beats[beat];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 4'd0;
    end else if (state == STATE_SEND && beat_push) begin
      beat <= last_beat ? 4'd0 : beat + 4'd1;
    end
  end

  // Output skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= skid_valid || beat_push;
      out_last <= skid_valid ? skid_last : beat_push && beat_last;
      skid_valid <= 1'b0;
    end else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (beat_push) begin
        out_data <= beat_data;
      end
    end
  end

  // Load the skid registers with every new beat, stalled or not, so that
  // out_ready enables only the output registers. The skid holds a beat only
  // while skid_valid is set, and a new beat comes only while it is clear.
  always_ff @(posedge clk) begin
    if (beat_push) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  // Checks
  grant_with_request: assert property (@(posedge clk) disable iff (!rst_n) !read_grant || read_request);
  skid_behind_output: assert property (@(posedge clk) disable iff (!rst_n) !skid_valid || out_valid);
  output_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(out_valid && !out_ready) || (out_valid && out_data == $past(out_data) && out_last == $past(out_last)));

endmodule
