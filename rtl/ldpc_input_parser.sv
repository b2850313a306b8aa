// Input packet parser

module ldpc_input_parser
  import ldpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_last,
  input  logic [47:0]              in_data,

  input  logic                     frame_allowed,
  output logic                     frame_claim,
  output logic [15:0]              frame_tag,
  output logic                     frame_done,
  output logic                     frame_length_error,

  output logic                     load,
  output logic [LLR_WORD_BITS-1:0] load_data,

  input  logic                     config_allowed,
  output logic                     config_write,
  output logic [7:0]               config_address,
  output logic [15:0]              config_value,

  output logic                     plan_start,
  input  logic                     plan_ready
);

  typedef enum logic [3:0] {
    STATE_PLAN,
    STATE_HEADER,
    STATE_FRAME_WAIT,
    STATE_FRAME,
    STATE_PAD,
    STATE_DROP,
    STATE_DISCARD,
    STATE_CONFIG_WAIT,
    STATE_CONFIG
  } state_t;

  state_t state;
  state_t state_next;

  logic [5:0] beat;
  logic [5:0] column;
  logic [5:0] hold;
  logic       header_only;

  logic       accept;
  logic       frame_header;
  logic       config_header;
  logic       pad_emit;
  logic       emit;
  logic       column_full;
  logic       frame_full;
  logic [5:0] hold_next;
  logic       done_next;
  logic       ready_next;

  // Beat register: payload of the accepted beat, or a zero beat while padding
  logic [47:0] beat_data;
  logic        beat_load;
  logic        beat_pad;
  logic        beat_config;

  assign accept = in_valid && in_ready;
  assign frame_header = in_data[47:44] == PACKET_FRAME;
  assign config_header = in_data[47:44] == PACKET_CONFIG;
  assign pad_emit = state == STATE_PAD && hold == 6'd0;
  assign emit = pad_emit || (accept && state == STATE_FRAME);
  assign column_full = beat == 6'(POSITIONS - 1);
  assign frame_full = column_full && column == 6'(COLUMNS - 1);

  // Hold the input for 36 cycles after every 36th beat while the transposer writes
  assign hold_next = (emit && column_full) ? 6'(POSITIONS) : (hold != 6'd0) ? hold - 6'd1 : 6'd0;

  // Packet states
  always_comb begin
    state_next = state;
    done_next = 1'b0;
    case (state)
      STATE_PLAN: begin
        if (plan_ready && !plan_start) begin
          state_next = STATE_HEADER;
        end
      end
      STATE_HEADER: begin
        if (accept) begin
          if (frame_header) begin
            state_next = STATE_FRAME_WAIT;
          end else if (config_header) begin
            state_next = STATE_CONFIG_WAIT;
          end else if (!in_last) begin
            state_next = STATE_DISCARD;
          end
        end
      end
      STATE_FRAME_WAIT: begin
        if (frame_allowed) begin
          state_next = header_only ? STATE_PAD : STATE_FRAME;
        end
      end
      STATE_FRAME: begin
        if (accept) begin
          if (frame_full) begin
            state_next = in_last ? STATE_HEADER : STATE_DROP;
            done_next = in_last;
          end else if (in_last) begin
            state_next = STATE_PAD;
          end
        end
      end
      STATE_PAD: begin
        if (pad_emit && frame_full) begin
          state_next = STATE_HEADER;
          done_next = 1'b1;
        end
      end
      STATE_DROP: begin
        if (accept && in_last) begin
          state_next = STATE_HEADER;
          done_next = 1'b1;
        end
      end
      STATE_DISCARD: begin
        if (accept && in_last) begin
          state_next = STATE_HEADER;
        end
      end
      STATE_CONFIG_WAIT: begin
        if (config_allowed) begin
          state_next = header_only ? STATE_PLAN : STATE_CONFIG;
        end
      end
      STATE_CONFIG: begin
        if (accept && in_last) begin
          state_next = STATE_PLAN;
        end
      end
      default: begin
        state_next = STATE_PLAN;
      end
    endcase
  end

  // Ready for the next cycle, so in_ready comes from a register
  always_comb begin
    case (state_next)
      STATE_HEADER, STATE_FRAME, STATE_DROP, STATE_DISCARD, STATE_CONFIG: ready_next = hold_next == 6'd0;
      default: ready_next = 1'b0;
    endcase
  end

  assign frame_claim = state == STATE_FRAME_WAIT && frame_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_PLAN;
      in_ready <= 1'b0;
      hold <= '0;
      plan_start <= 1'b0;
      frame_done <= 1'b0;
      beat_load <= 1'b0;
      beat_pad <= 1'b0;
      beat_config <= 1'b0;
    end else begin
      state <= state_next;
      in_ready <= ready_next;
      hold <= hold_next;
      plan_start <= state != STATE_PLAN && state_next == STATE_PLAN;
      frame_done <= done_next;
      beat_load <= emit;
      beat_pad <= pad_emit;
      beat_config <= accept && state == STATE_CONFIG;
    end
  end

  // Beat and column count of the frame
  always_ff @(posedge clk) begin
    if (frame_claim) begin
      beat <= '0;
      column <= '0;
    end else if (emit) begin
      if (column_full) begin
        beat <= '0;
        column <= column + 6'd1;
      end else begin
        beat <= beat + 6'd1;
      end
    end
  end

  // Header fields and length error
  always_ff @(posedge clk) begin
    if (accept && state == STATE_HEADER) begin
      header_only <= in_last;
      frame_tag <= in_data[15:0];
      frame_length_error <= in_last;
    end else if (accept && ((state == STATE_FRAME && in_last && !frame_full) || state == STATE_DROP)) begin
      frame_length_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  // Beats toward the transposer and the configuration registers
  assign load = beat_load;
  assign load_data = beat_pad ? '0 : beat_data;
  assign config_write = beat_config;
  assign config_address = beat_data[47:40];
  assign config_value = beat_data[15:0];

endmodule
