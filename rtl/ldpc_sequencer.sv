// Loop sequencer

module ldpc_sequencer
  import ldpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Table, plan and limits
  input  logic [ROWS-1:0][COLUMNS-1:0][9:0] shifts,
  input  logic [COLUMNS-1:0][5:0]           column_start,
  input  logic [COLUMNS-1:0]                column_bubble,
  input  logic                              plan_ready,
  input  logic [5:0]                        limit,
  input  logic [3:0]                        window,

  // Frames from the input
  input  logic                              frame_ready,
  input  logic                              frame_slot,
  input  logic [15:0]                       frame_tag,
  input  logic                              frame_length_error,
  output logic                              frame_start,
  output logic                              frame_end,
  output logic                              preload_consumed,
  output logic                              decoder_idle,

  // Loop addresses and results
  output loop_ctrl_t                        ctrl_r0,
  output logic [LLR_ROW_BITS-1:0]           llr_row_r0,
  output logic                              llr_slot_r0,
  input  logic                              flip_valid,
  input  logic [4:0]                        flip_count,
  input  logic                              syndrome_valid,
  input  logic                              syndrome_any,
  input  logic [11:0]                       syndrome_weight,

  // Status and fields toward the output
  output logic                              status_valid,
  input  logic                              status_ready,
  output frame_status_t                     status,
  output logic [11:0]                       status_weight,
  input  logic                              field_release,
  input  logic                              field_release_index
);

  typedef enum logic [2:0] {
    IDLE,
    COLUMN,
    BUBBLE,
    CLOSING,
    HOLD
  } state_t;

  // Closing bubble countdown: the last read of a pass is at T, the count
  // is CLOSING_BUBBLE - 1 at T + 1 and 0 at T + 14.
  localparam logic [3:0] CLOSING_COUNT = 4'(CLOSING_BUBBLE - 1);
  localparam logic [3:0] DECIDE_COUNT = 4'(CLOSING_BUBBLE - 7);

  state_t state;
  logic [3:0] count;

  // Column prefetch, three stages behind fetch_column
  logic [5:0]                   fetch_column;
  logic [1:0]                   fetch_part;
  logic [SIGN_ROW_BITS-1:0]     fetch_sign_base;
  logic [LLR_ROW_BITS-1:0]      fetch_llr_base;

  logic [ROWS-1:0][9:0]         table_shift;
  logic [5:0]                   table_start;
  logic                         table_bubble;
  logic [5:0]                   table_column;
  logic [1:0]                   table_part;
  logic [SIGN_ROW_BITS-1:0]     table_sign_base;
  logic [LLR_ROW_BITS-1:0]      table_llr_base;

  logic [ROWS-1:0][6:0]         sum_word;
  logic [ROWS-1:0][3:0]         sum_q;
  logic [5:0]                   sum_start;
  logic                         sum_bubble;
  logic [5:0]                   sum_column;
  logic [1:0]                   sum_part;
  logic [SIGN_ROW_BITS-1:0]     sum_sign_base;
  logic [SIGN_ROW_BITS-1:0]     sum_sign_row;
  logic [LLR_ROW_BITS-1:0]      sum_llr_base;
  logic [LLR_ROW_BITS-1:0]      sum_llr_row;

  logic [ROWS-1:0][5:0]         init_rf_row;
  logic [ROWS-1:0][3:0]         init_rotation;
  logic [ROWS-1:0][3:0]         init_q;
  logic [ROWS-1:0][3:0]         init_q_next;
  logic [5:0]                   init_position;
  logic                         init_bubble;
  logic [5:0]                   init_column;
  logic [1:0]                   init_part;
  logic [SIGN_ROW_BITS-1:0]     init_sign_base;
  logic [SIGN_ROW_BITS-1:0]     init_sign_row;
  logic [LLR_ROW_BITS-1:0]      init_llr_base;
  logic [LLR_ROW_BITS-1:0]      init_llr_row;

  // Current column
  logic [ROWS-1:0][3:0]         column_q;
  logic [ROWS-1:0][3:0]         column_q_next;
  logic [SIGN_ROW_BITS-1:0]     column_sign_base;
  logic [LLR_ROW_BITS-1:0]      column_llr_base;
  logic [5:0]                   position;
  logic [5:0]                   position_count;
  logic                         last_position;

  // Address register R0
  logic                         r0_valid;
  logic [5:0]                   r0_column;
  logic                         r0_first_column;
  logic                         r0_last_column;
  logic                         r0_minsum;
  logic                         r0_first_pass;
  logic                         r0_seeded;
  logic                         r0_write_decisions;
  logic                         r0_field;
  logic [ROWS-1:0][3:0]         r0_rotation;
  logic [ROWS-1:0][5:0]         r0_rf_row;
  logic [1:0]                   r0_sign_part;
  logic [SIGN_ROW_BITS-1:0]     r0_sign_row;

  // Frames and fields
  logic                         frame_active;
  logic                         frame_field;
  logic                         next_field;
  logic [1:0]                   field_busy;
  logic [14:0]                  flip_total;
  logic                         syndrome_seen;

  // Mode controller
  logic                         next_minsum;
  logic                         next_seeded;
  logic                         next_write_decisions;
  logic                         frame_done;
  logic                         pass_end;

  // Step decisions
  logic                         column_done;
  logic                         closing_done;
  logic                         field_wait;
  logic                         start_ok;
  logic                         begin_frame;
  logic                         begin_pass;
  logic                         load_column;
  logic                         advance;

  // Look up the next column in the tables
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      table_shift[i] <= shifts[i][fetch_column];
    end
    table_start <= column_start[fetch_column];
    table_bubble <= column_bubble[fetch_column];
    table_column <= fetch_column;
    table_part <= fetch_part;
    table_sign_base <= fetch_sign_base;
    table_llr_base <= fetch_llr_base;
  end

  // Add the start position to each shift
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      sum_word[i] <= {1'b0, table_start} + {1'b0, table_shift[i][5:0]};
      sum_q[i] <= table_shift[i][9:6];
    end
    sum_start <= table_start;
    sum_bubble <= table_bubble;
    sum_column <= table_column;
    sum_part <= table_part;
    sum_sign_base <= table_sign_base;
    sum_sign_row <= table_sign_base + SIGN_ROW_BITS'(table_start[5:1]);
    sum_llr_base <= table_llr_base;
    sum_llr_row <= table_llr_base + LLR_ROW_BITS'(table_start);
  end

  // Wrap the words and carry into the rotations
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (sum_word[i] >= 7'd36) begin
        init_rf_row[i] <= 6'(sum_word[i] - 7'd36);
        init_rotation[i] <= sum_q[i] + 4'd1;
      end else begin
        init_rf_row[i] <= sum_word[i][5:0];
        init_rotation[i] <= sum_q[i];
      end
      init_q[i] <= sum_q[i];
      init_q_next[i] <= sum_q[i] + 4'd1;
    end
    init_position <= sum_start;
    init_bubble <= sum_bubble;
    init_column <= sum_column;
    init_part <= sum_part;
    init_sign_base <= sum_sign_base;
    init_sign_row <= sum_sign_row;
    init_llr_base <= sum_llr_base;
    init_llr_row <= sum_llr_row;
  end

  // Decide the next step
  assign column_done = state == COLUMN && last_position;
  assign closing_done = state == CLOSING && count == 4'd0;
  assign field_wait = next_minsum && field_busy[!frame_field];
  assign start_ok = frame_ready && plan_ready && !field_busy[next_field] && !status_valid;
  assign begin_frame = start_ok && (state == IDLE || (closing_done && !frame_active));
  assign begin_pass = frame_active && !field_wait && (closing_done || state == HOLD);
  assign load_column = begin_frame || begin_pass || (column_done && !r0_last_column && !init_bubble) ||
                       (state == BUBBLE && count == 4'd0);
  assign advance = state == COLUMN && !last_position;
  assign pass_end = state == CLOSING && count == DECIDE_COUNT;

  // Step through columns, bubbles and passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 4'd0;
      r0_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_frame) begin
            state <= COLUMN;
          end
        end
        COLUMN: begin
          if (last_position) begin
            if (r0_last_column) begin
              state <= CLOSING;
              count <= CLOSING_COUNT;
            end else if (init_bubble) begin
              state <= BUBBLE;
              count <= 4'd1;
            end
          end
        end
        BUBBLE: begin
          if (count == 4'd0) begin
            state <= COLUMN;
          end else begin
            count <= count - 4'd1;
          end
        end
        CLOSING: begin
          if (count != 4'd0) begin
            count <= count - 4'd1;
          end else if (begin_frame || begin_pass) begin
            state <= COLUMN;
          end else if (frame_active) begin
            state <= HOLD;
          end else begin
            state <= IDLE;
          end
        end
        HOLD: begin
          if (begin_pass) begin
            state <= COLUMN;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      r0_valid <= load_column || advance;
    end
  end

  // Move the prefetch to the column after the one loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_column <= 6'd0;
      fetch_part <= 2'd0;
      fetch_sign_base <= '0;
      fetch_llr_base <= '0;
    end else if (load_column) begin
      if (fetch_column == 6'(COLUMNS - 1)) begin
        fetch_column <= 6'd0;
        fetch_part <= 2'd0;
        fetch_sign_base <= '0;
        fetch_llr_base <= '0;
      end else begin
        fetch_column <= fetch_column + 6'd1;
        fetch_llr_base <= fetch_llr_base + LLR_ROW_BITS'(POSITIONS);
        if (fetch_part == 2'(SIGN_PARTS - 1)) begin
          fetch_part <= 2'd0;
          fetch_sign_base <= fetch_sign_base + SIGN_ROW_BITS'(POSITIONS / 2);
        end else begin
          fetch_part <= fetch_part + 2'd1;
        end
      end
    end
  end

  // Load a column start or advance one position
  always_ff @(posedge clk) begin
    if (load_column) begin
      for (int i = 0; i < ROWS; i++) begin
        r0_rf_row[i] <= init_rf_row[i];
        r0_rotation[i] <= init_rotation[i];
        column_q[i] <= init_q[i];
        column_q_next[i] <= init_q_next[i];
      end
      position <= init_position;
      position_count <= 6'd0;
      last_position <= 1'b0;
      r0_column <= init_column;
      r0_first_column <= init_column == 6'd0;
      r0_last_column <= init_column == 6'(COLUMNS - 1);
      r0_sign_part <= init_part;
      r0_sign_row <= init_sign_row;
      llr_row_r0 <= init_llr_row;
      column_sign_base <= init_sign_base;
      column_llr_base <= init_llr_base;
    end else if (advance) begin
      for (int i = 0; i < ROWS; i++) begin
        r0_rf_row[i] <= r0_rf_row[i] == 6'd35 ? 6'd0 : r0_rf_row[i] + 6'd1;
        if (position == 6'd35) begin
          r0_rotation[i] <= column_q[i];
        end else if (r0_rf_row[i] == 6'd35) begin
          r0_rotation[i] <= column_q_next[i];
        end
      end
      position_count <= position_count + 6'd1;
      last_position <= position_count == 6'(POSITIONS - 2);
      if (position == 6'd35) begin
        position <= 6'd0;
        r0_sign_row <= column_sign_base;
        llr_row_r0 <= column_llr_base;
      end else begin
        position <= position + 6'd1;
        if (position[0]) begin
          r0_sign_row <= r0_sign_row + SIGN_ROW_BITS'(1);
        end
        llr_row_r0 <= llr_row_r0 + LLR_ROW_BITS'(1);
      end
    end
  end

  // Take the pass kind at each pass start
  always_ff @(posedge clk) begin
    if (begin_frame) begin
      r0_minsum <= 1'b0;
      r0_seeded <= 1'b0;
      r0_write_decisions <= 1'b1;
      r0_first_pass <= 1'b1;
      r0_field <= next_field;
      llr_slot_r0 <= frame_slot;
    end else if (begin_pass) begin
      r0_minsum <= next_minsum;
      r0_seeded <= next_seeded;
      r0_write_decisions <= next_write_decisions;
      r0_first_pass <= 1'b0;
    end
  end

  assign ctrl_r0.valid = r0_valid;
  assign ctrl_r0.column = r0_column;
  assign ctrl_r0.first_column = r0_first_column;
  assign ctrl_r0.last_column = r0_last_column;
  assign ctrl_r0.minsum = r0_minsum;
  assign ctrl_r0.first_pass = r0_first_pass;
  assign ctrl_r0.seeded = r0_seeded;
  assign ctrl_r0.write_decisions = r0_write_decisions;
  assign ctrl_r0.field = r0_field;
  assign ctrl_r0.rotation = r0_rotation;
  assign ctrl_r0.rf_row = r0_rf_row;
  assign ctrl_r0.sign_bank = position[0];
  assign ctrl_r0.sign_part = r0_sign_part;
  assign ctrl_r0.sign_row = r0_sign_row;

  // Count flips over the pass and the syndrome over its last column
  always_ff @(posedge clk) begin
    if (begin_frame || begin_pass) begin
      flip_total <= '0;
      syndrome_seen <= 1'b0;
    end else begin
      if (flip_valid) begin
        flip_total <= flip_total + 15'(flip_count);
      end
      if (syndrome_valid && syndrome_any) begin
        syndrome_seen <= 1'b1;
      end
    end
  end

  ldpc_mode_controller u_mode_controller (
    .clk,
    .rst_n,
    .frame_start(begin_frame),
    .frame_tag,
    .frame_length_error,
    .frame_field(next_field),
    .limit,
    .window,
    .pass_end,
    .syndrome_any(syndrome_seen),
    .flip_total,
    .syndrome_weight,
    .minsum(next_minsum),
    .seeded(next_seeded),
    .write_decisions(next_write_decisions),
    .frame_done,
    .status,
    .status_weight
  );

  // Track frames, fields and the status hand-off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_field <= 1'b0;
      next_field <= 1'b0;
      field_busy <= 2'b00;
      frame_start <= 1'b0;
      preload_consumed <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      frame_start <= begin_frame;
      preload_consumed <= r0_valid && r0_first_pass && r0_first_column && last_position;

      if (begin_frame) begin
        frame_active <= 1'b1;
        frame_field <= next_field;
        next_field <= !next_field;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end

      for (int f = 0; f < 2; f++) begin
        if (begin_frame && next_field == 1'(f)) begin
          field_busy[f] <= 1'b1;
        end else if (field_release && field_release_index == 1'(f)) begin
          field_busy[f] <= 1'b0;
        end
      end

      if (frame_done) begin
        status_valid <= 1'b1;
      end else if (status_ready) begin
        status_valid <= 1'b0;
      end
    end
  end

  assign frame_end = frame_done;
  assign decoder_idle = state == IDLE;

  // Frames end only in the closing bubble, with the status register free
  frame_end_in_closing: assert property (@(posedge clk) disable iff (!rst_n)
    !frame_done || (state == CLOSING && !status_valid));

endmodule
