// Column start planner

module ldpc_schedule_planner
  import ldpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              start,
  input  logic [ROWS-1:0][COLUMNS-1:0][9:0] shifts,

  output logic                              plan_ready,
  output logic [COLUMNS-1:0][5:0]           column_start,
  output logic [COLUMNS-1:0]                column_bubble
);

  typedef enum logic [2:0] {
    STATE_FIRST,
    STATE_FETCH,
    STATE_PREPARE,
    STATE_SEARCH,
    STATE_DONE
  } state_t;

  state_t state;

  logic [5:0]           column;
  logic [4:0]           candidate;
  logic                 bubble;
  logic [ROWS-1:0][5:0] shift;
  logic [ROWS-1:0][5:0] previous;
  logic [ROWS-1:0][5:0] distance;
  logic [ROWS-1:0][5:0] first_distance;

  logic [COLUMNS-1:1][4:0] start_half;
  logic [COLUMNS-1:1]      start_bubble;

  logic [ROWS-1:0][5:0] prepared;
  logic [ROWS-1:0][6:0] reached;
  logic [ROWS-1:0]      clear;
  logic                 legal;
  logic                 last_candidate;

  // Row distances for the candidate: e(i) = (previous(i) - r(i,j) - ks) mod 36
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      prepared[i] = (previous[i] >= shift[i]) ? previous[i] - shift[i] : previous[i] + 6'(POSITIONS) - shift[i];
      reached[i] = 7'(shift[i]) + 7'({candidate, 1'b0});
      clear[i] = distance[i] == 6'd0 || distance[i] >= (bubble ? 6'd8 : 6'd10);
    end
    legal = &clear;
    last_candidate = candidate == 5'(POSITIONS / 2 - 1);
  end

  // Search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_FIRST;
    end else begin
      case (state)
        STATE_FIRST: begin
          state <= STATE_FETCH;
        end
        STATE_FETCH: begin
          state <= STATE_PREPARE;
        end
        STATE_PREPARE: begin
          state <= STATE_SEARCH;
        end
        STATE_SEARCH: begin
          if (legal) begin
            state <= (column == 6'(COLUMNS - 1)) ? STATE_DONE : STATE_FETCH;
          end
        end
        default: begin
          if (start) begin
            state <= STATE_FIRST;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      STATE_FIRST: begin
        column <= 6'd1;
        for (int i = 0; i < ROWS; i++) begin
          previous[i] <= shifts[i][0][5:0];
        end
      end
      STATE_FETCH: begin
        for (int i = 0; i < ROWS; i++) begin
          logic [5:0] selected;
          selected = '0;
          for (int j = 1; j < COLUMNS; j++) begin
            selected = selected | ({6{column == 6'(j)}} & shifts[i][j][5:0]);
          end
          shift[i] <= selected;
        end
      end
      STATE_PREPARE: begin
        distance <= prepared;
        first_distance <= prepared;
        candidate <= '0;
        bubble <= 1'b0;
      end
      STATE_SEARCH: begin
        if (legal) begin
          for (int j = 1; j < COLUMNS; j++) begin
            if (column == 6'(j)) begin
              start_half[j] <= candidate;
              start_bubble[j] <= bubble;
            end
          end
          column <= column + 6'd1;
          for (int i = 0; i < ROWS; i++) begin
            previous[i] <= (reached[i] >= 7'(POSITIONS)) ? 6'(reached[i] - 7'(POSITIONS)) : 6'(reached[i]);
          end
        end else if (last_candidate) begin
          distance <= first_distance;
          candidate <= '0;
          bubble <= 1'b1;
        end else begin
          for (int i = 0; i < ROWS; i++) begin
            distance[i] <= (distance[i] >= 6'd2) ? distance[i] - 6'd2 : distance[i] + 6'(POSITIONS - 2);
          end
          candidate <= candidate + 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign plan_ready = state == STATE_DONE;

  // Column 0 always starts at position 0 without a bubble
  always_comb begin
    column_start[0] = '0;
    column_bubble[0] = 1'b0;
    for (int j = 1; j < COLUMNS; j++) begin
      column_start[j] = {start_half[j], 1'b0};
      column_bubble[j] = start_bubble[j];
    end
  end

  // Checks
  start_found: assert property (@(posedge clk) disable iff (!rst_n)
    !(state == STATE_SEARCH && !legal && last_candidate && bubble));

endmodule
