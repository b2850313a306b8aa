// LDPC decoder top

module ldpc_decoder
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Input stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [47:0] in_data,

  // Output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [63:0] out_data,

  // Scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Reset registers and stream enables
  logic                              reset_n;
  logic                              input_reset_n;
  logic                              output_reset_n;
  logic                              input_ready;
  logic                              output_valid;

  // Configuration and plan
  logic [ROWS-1:0][COLUMNS-1:0][9:0] shifts;
  logic [5:0]                        limit;
  logic [11:0]                       thresholds;
  logic [3:0]                        window;
  logic                              plan_ready;
  logic [COLUMNS-1:0][5:0]           column_start;
  logic [COLUMNS-1:0]                column_bubble;

  // Frame loading
  logic                              llr_we;
  logic                              llr_slot;
  logic [LLR_ROW_BITS-1:0]           llr_row;
  logic [LLR_WORD_BITS-1:0]          llr_wdata;
  logic                              frame_ready;
  logic                              frame_slot;
  logic [15:0]                       frame_tag;
  logic                              frame_length_error;
  logic                              frame_start;
  logic                              frame_end;
  logic [ROWS-1:0][LANES-1:0]        preload_rdata;
  logic                              preload_consumed;
  logic                              decoder_idle;

  // Loop
  loop_ctrl_t                        ctrl_r0;
  /* verilator lint_off UNUSEDSIGNAL */
  loop_ctrl_t                        ctrl_r8;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LLR_ROW_BITS-1:0]           llr_row_r0;
  logic                              llr_slot_r0;
  logic [ROWS-1:0][WORD_BITS-1:0]    rf_rdata;
  logic [ROWS-1:0][WORD_BITS-1:0]    rf_wdata;
  logic [SIGN_BITS-1:0]              sign_rdata;
  logic [SIGN_BITS-1:0]              sign_wdata;
  logic [LLR_WORD_BITS-1:0]          llr_rdata;
  logic                              flip_valid;
  logic [4:0]                        flip_count;
  logic                              syndrome_valid;
  logic                              syndrome_any;
  logic [11:0]                       syndrome_weight;

  // Output side
  logic                              status_valid;
  logic                              status_ready;
  frame_status_t                     status;
  logic [11:0]                       status_weight;
  logic                              read_request;
  logic                              read_bank;
  logic [1:0]                        read_part;
  logic [SIGN_ROW_BITS-1:0]          read_row;
  logic                              read_grant;
  logic [SIGN_BITS-1:0]              read_data;
  logic                              field_release;
  logic                              field_release_index;

  // Register the reset once, then let it spread over a whole cycle. The stream
  // handshakes are gated by the registered copy, so both fall in the cycle after
  // the first edge that samples rst_n low, as the interface defines.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Gate each handshake with a copy of the reset register of its own, which is
  // placed beside the stream's pins. The shared register sits at the centre of
  // its tree and leaves no room for the output budget at 1.2 GHz.
  always_ff @(posedge clk) begin
    input_reset_n <= rst_n;
    output_reset_n <= rst_n;
  end

  assign in_ready = input_ready & input_reset_n;
  assign out_valid = output_valid & output_reset_n;

  ldpc_input u_input (
    .clk,
    .rst_n(reset_n),
    .scan_en,
    .in_valid,
    .in_ready(input_ready),
    .in_last,
    .in_data,
    .shifts,
    .limit,
    .thresholds,
    .window,
    .plan_ready,
    .column_start,
    .column_bubble,
    .llr_we,
    .llr_slot,
    .llr_row,
    .llr_wdata,
    .frame_ready,
    .frame_slot,
    .frame_tag,
    .frame_length_error,
    .frame_start,
    .frame_end,
    .preload_row(ctrl_r0.rf_row),
    .preload_rdata,
    .preload_consumed,
    .decoder_idle
  );

  ldpc_sequencer u_sequencer (
    .clk,
    .rst_n(reset_n),
    .shifts,
    .column_start,
    .column_bubble,
    .plan_ready,
    .limit,
    .window,
    .frame_ready,
    .frame_slot,
    .frame_tag,
    .frame_length_error,
    .frame_start,
    .frame_end,
    .preload_consumed,
    .decoder_idle,
    .ctrl_r0,
    .llr_row_r0,
    .llr_slot_r0,
    .flip_valid,
    .flip_count,
    .syndrome_valid,
    .syndrome_any,
    .syndrome_weight,
    .status_valid,
    .status_ready,
    .status,
    .status_weight,
    .field_release,
    .field_release_index
  );

  ldpc_loop_datapath u_datapath (
    .clk,
    .rst_n(reset_n),
    .frame_start,
    .ctrl_r0,
    .thresholds,
    .rf_rdata,
    .sign_rdata,
    .llr_rdata,
    .preload_rdata,
    .ctrl_r8,
    .rf_wdata,
    .sign_wdata,
    .flip_valid,
    .flip_count,
    .syndrome_valid,
    .syndrome_any,
    .syndrome_weight
  );

  ldpc_output u_output (
    .clk,
    .rst_n(reset_n),
    .scan_en,
    .status_valid,
    .status_ready,
    .status,
    .status_weight,
    .read_request,
    .read_bank,
    .read_part,
    .read_row,
    .read_grant,
    .read_data,
    .field_release,
    .field_release_index,
    .out_valid(output_valid),
    .out_ready,
    .out_last,
    .out_data
  );

  // Check state RAMs, three parts of 64 bits per block row
  for (genvar i = 0; i < ROWS; i++) begin : g_check_row
    for (genvar n = 0; n < RF_PARTS; n++) begin : g_check_part
      ldpc_check_ram u_check_ram (
        .clk,
        .test_enable(scan_en),
        .read_enable(ctrl_r0.valid),
        .read_row(ctrl_r0.rf_row[i]),
        .read_data(rf_rdata[i][64*n +: 64]),
        .write_enable(ctrl_r8.valid),
        .write_row(ctrl_r8.rf_row[i]),
        .write_data(rf_wdata[i][64*n +: 64])
      );
    end
  end

  // Sign RAM access: loop read, then loop write, then the output
  logic [1:0][SIGN_PARTS-1:0]                sign_busy;
  logic [1:0][SIGN_PARTS-1:0][SIGN_BITS-1:0] sign_word;
  logic                                      loop_bank;
  logic [1:0]                                loop_part;
  logic                                      output_bank;
  logic [1:0]                                output_part;

  for (genvar b = 0; b < 2; b++) begin : g_sign_bank
    for (genvar m = 0; m < SIGN_PARTS; m++) begin : g_sign_part
      logic loop_read;
      logic loop_write;
      logic output_read;
      logic [SIGN_ROW_BITS-1:0] row;

      assign loop_read = ctrl_r0.valid && ctrl_r0.sign_bank == 1'(b) && ctrl_r0.sign_part == 2'(m);
      assign loop_write = ctrl_r8.valid && ctrl_r8.sign_bank == 1'(b) && ctrl_r8.sign_part == 2'(m);
      assign sign_busy[b][m] = loop_read || loop_write;
      assign output_read = read_request && read_bank == 1'(b) && read_part == 2'(m) && !sign_busy[b][m];

      always_comb begin
        if (loop_read) begin
          row = ctrl_r0.sign_row;
        end else if (loop_write) begin
          row = ctrl_r8.sign_row;
        end else begin
          row = read_row;
        end
      end

      ldpc_sign_ram u_sign_ram (
        .clk,
        .test_enable(scan_en),
        .enable(loop_read || loop_write || output_read),
        .write_enable(loop_write),
        .row,
        .write_data(sign_wdata),
        .read_data(sign_word[b][m])
      );
    end
  end

  // Grant the output when its part is free
  always_comb begin
    read_grant = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < SIGN_PARTS; m++) begin
        if (read_request && read_bank == 1'(b) && read_part == 2'(m) && !sign_busy[b][m]) begin
          read_grant = 1'b1;
        end
      end
    end
  end

  // Register the read selects at the sampling edge
  always_ff @(posedge clk) begin
    if (ctrl_r0.valid) begin
      loop_bank <= ctrl_r0.sign_bank;
      loop_part <= ctrl_r0.sign_part;
    end
    if (read_grant) begin
      output_bank <= read_bank;
      output_part <= read_part;
    end
  end

  // Select the read words
  always_comb begin
    sign_rdata = sign_word[loop_bank][0];
    read_data = sign_word[output_bank][0];
    for (int m = 1; m < SIGN_PARTS; m++) begin
      if (loop_part == 2'(m)) begin
        sign_rdata = sign_word[loop_bank][m];
      end
      if (output_part == 2'(m)) begin
        read_data = sign_word[output_bank][m];
      end
    end
  end

  // Channel LLR RAMs: the decoding slot is read, the input writes the other
  logic [1:0][1:0][LLR_WORD_BITS/2-1:0] llr_word;
  logic                                 llr_select;
  logic [1:0]                           llr_read;
  logic [1:0]                           llr_write;

  for (genvar s = 0; s < 2; s++) begin : g_llr_slot
    assign llr_read[s] = ctrl_r0.valid && llr_slot_r0 == 1'(s);
    assign llr_write[s] = llr_we && llr_slot == 1'(s);

    for (genvar h = 0; h < 2; h++) begin : g_llr_half
      ldpc_llr_ram u_llr_ram (
        .clk,
        .test_enable(scan_en),
        .enable(llr_read[s] || llr_write[s]),
        .write_enable(llr_write[s]),
        .row(llr_write[s] ? llr_row : llr_row_r0),
        .write_data(llr_wdata[24*h +: 24]),
        .read_data(llr_word[s][h])
      );
    end
  end

  always_ff @(posedge clk) begin
    llr_select <= llr_slot_r0;
  end

  assign llr_rdata = llr_word[llr_select];

  assign scan_out = 8'd0;

  // Loop read and write never meet in one sign bank
  sign_bank_apart: assert property (@(posedge clk) disable iff (!reset_n)
    !(ctrl_r0.valid && ctrl_r8.valid && ctrl_r0.sign_bank == ctrl_r8.sign_bank));

  // The input never writes the slot being decoded
  for (genvar s = 0; s < 2; s++) begin : g_llr_check
    llr_slot_apart: assert property (@(posedge clk) disable iff (!reset_n)
      !(llr_read[s] && llr_write[s]));
  end

  // No check word is read again before its write-back has landed
  logic                        read_valid;
  logic [ROWS-1:0][5:0]        read_rows;

  assign read_valid = ctrl_r0.valid;
  assign read_rows = ctrl_r0.rf_row;

  for (genvar i = 0; i < ROWS; i++) begin : g_row_check
    for (genvar d = 1; d < 10; d++) begin : g_distance
      row_write_landed: assert property (@(posedge clk) disable iff (!reset_n)
        !(read_valid && $past(read_valid, d) && $past(read_rows[i], d) == read_rows[i]));
    end
  end

  // A status waits unchanged until the output takes it
  status_held: assert property (@(posedge clk) disable iff (!reset_n)
    !$past(status_valid && !status_ready) || (status_valid && status == $past(status) && status_weight == $past(status_weight)));

endmodule
