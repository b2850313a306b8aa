// Decoder input side

module ldpc_input
  import ldpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              in_valid,
  output logic                              in_ready,
  input  logic                              in_last,
  input  logic [47:0]                       in_data,

  output logic [ROWS-1:0][COLUMNS-1:0][9:0] shifts,
  output logic [5:0]                        limit,
  output logic [11:0]                       thresholds,
  output logic [3:0]                        window,
  output logic                              plan_ready,
  output logic [COLUMNS-1:0][5:0]           column_start,
  output logic [COLUMNS-1:0]                column_bubble,

  output logic                              llr_we,
  output logic                              llr_slot,
  output logic [LLR_ROW_BITS-1:0]           llr_row,
  output logic [LLR_WORD_BITS-1:0]          llr_wdata,

  output logic                              frame_ready,
  output logic                              frame_slot,
  output logic [15:0]                       frame_tag,
  output logic                              frame_length_error,
  input  logic                              frame_start,
  input  logic                              frame_end,

  input  logic [ROWS-1:0][5:0]              preload_row,
  output logic [ROWS-1:0][LANES-1:0]        preload_rdata,
  input  logic                              preload_consumed,
  input  logic                              decoder_idle
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_LOADING,
    SLOT_LOADED,
    SLOT_DECODING
  } slot_t;

  slot_t [1:0] slot_state;
  logic        preload_busy;
  logic        packet_done;
  logic        preload_done;

  logic        frame_allowed;
  logic        frame_claim;
  logic [15:0] header_tag;
  logic        frame_done;
  logic        packet_length_error;
  logic        config_allowed;
  logic        config_write;
  logic [7:0]  config_address;
  logic [15:0] config_value;
  logic        plan_start;

  logic                     load;
  logic [LLR_WORD_BITS-1:0] load_data;
  logic                     word_valid;
  logic                     word_last;
  logic [LLR_WORD_BITS-1:0] word;
  logic [5:0]               write_column;
  logic                     frame_written;

  logic       claim_slot;
  logic [1:0] slot_free;
  logic [1:0] slot_loading;
  logic [1:0] slot_loaded;
  logic [1:0] slot_decoding;

  for (genvar s = 0; s < 2; s++) begin : g_slot_flags
    assign slot_free[s] = slot_state[s] == SLOT_FREE;
    assign slot_loading[s] = slot_state[s] == SLOT_LOADING;
    assign slot_loaded[s] = slot_state[s] == SLOT_LOADED;
    assign slot_decoding[s] = slot_state[s] == SLOT_DECODING;
  end

  // Register both permissions. A stale value can only hold a packet back for a cycle,
  // because only the parser claims a slot or the preload.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_allowed <= 1'b0;
      config_allowed <= 1'b0;
    end else begin
      frame_allowed <= |slot_free && !preload_busy && !frame_claim;
      config_allowed <= decoder_idle && !frame_ready && !(|slot_loading);
    end
  end

  assign claim_slot = !slot_free[0];

  ldpc_input_parser u_parser (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_last           (in_last),
    .in_data           (in_data),
    .frame_allowed     (frame_allowed),
    .frame_claim       (frame_claim),
    .frame_tag         (header_tag),
    .frame_done        (frame_done),
    .frame_length_error(packet_length_error),
    .load              (load),
    .load_data         (load_data),
    .config_allowed    (config_allowed),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_value      (config_value),
    .plan_start        (plan_start),
    .plan_ready        (plan_ready)
  );

  ldpc_config_regs u_config (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (config_write),
    .address   (config_address),
    .value     (config_value),
    .shifts    (shifts),
    .limit     (limit),
    .thresholds(thresholds),
    .window    (window)
  );

  ldpc_schedule_planner u_planner (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (plan_start),
    .shifts       (shifts),
    .plan_ready   (plan_ready),
    .column_start (column_start),
    .column_bubble(column_bubble)
  );

  ldpc_transposer u_transposer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (load),
    .load_data (load_data),
    .word_valid(word_valid),
    .word_last (word_last),
    .word      (word)
  );

  ldpc_channel_syndrome u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .shifts       (shifts),
    .column       (write_column),
    .word_valid   (word_valid),
    .word_last    (word_last),
    .word         (word),
    .frame_written(frame_written),
    .read_enable  (preload_busy),
    .preload_row  (preload_row),
    .preload_rdata(preload_rdata)
  );

  // LLR words in row order 36 j + k
  always_ff @(posedge clk) begin
    if (frame_claim) begin
      llr_row <= '0;
      write_column <= '0;
    end else if (word_valid) begin
      llr_row <= llr_row + LLR_ROW_BITS'(1);
      if (word_last) begin
        write_column <= write_column + 6'd1;
      end
    end
  end

  assign llr_we = word_valid;
  assign llr_wdata = word;

  // Slot and preload states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      preload_busy <= 1'b0;
      packet_done <= 1'b0;
      preload_done <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (frame_claim && claim_slot == 1'(s)) begin
              slot_state[s] <= SLOT_LOADING;
            end
          end
          SLOT_LOADING: begin
            if (packet_done && preload_done) begin
              slot_state[s] <= SLOT_LOADED;
            end
          end
          SLOT_LOADED: begin
            if (frame_start) begin
              slot_state[s] <= SLOT_DECODING;
            end
          end
          default: begin
            if (frame_end) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
        endcase
      end

      if (frame_claim) begin
        preload_busy <= 1'b1;
      end else if (preload_consumed) begin
        preload_busy <= 1'b0;
      end

      if (frame_claim) begin
        packet_done <= 1'b0;
        preload_done <= 1'b0;
      end else begin
        if (frame_done) begin
          packet_done <= 1'b1;
        end
        if (frame_written) begin
          preload_done <= 1'b1;
        end
      end
    end
  end

  // Loading slot and offered frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_slot <= 1'b0;
    end else if (frame_claim) begin
      llr_slot <= claim_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_claim) begin
      frame_tag <= header_tag;
    end
    if (frame_done) begin
      frame_length_error <= packet_length_error;
    end
  end

  assign frame_ready = |slot_loaded;
  assign frame_slot = slot_loaded[1];

  // Checks
  start_when_ready: assert property (@(posedge clk) disable iff (!rst_n) !frame_start || frame_ready);
  end_when_decoding: assert property (@(posedge clk) disable iff (!rst_n) !frame_end || |slot_decoding);
  consumed_when_busy: assert property (@(posedge clk) disable iff (!rst_n) !preload_consumed || preload_busy);
  one_loaded_frame: assert property (@(posedge clk) disable iff (!rst_n) !(&slot_loaded));
  one_decoding_frame: assert property (@(posedge clk) disable iff (!rst_n) !(&slot_decoding));
  claim_free_slot: assert property (@(posedge clk) disable iff (!rst_n) !frame_claim || slot_free[claim_slot]);
  loading_slot: assert property (@(posedge clk) disable iff (!rst_n) !llr_we || slot_loading[llr_slot]);

endmodule
