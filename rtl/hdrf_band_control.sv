// Band control keeps the head, the clearing row, and the epoch and generation
// of each slot. Slot s holds cell row 32 * epoch[s] + s, so an event is in the
// band when its slot's epoch matches and its row is not being cleared. A row
// leaves the band when its second long row starts, and the head moves on once
// all four lanes have read it out. A band reset or a clear at start of frame
// lets the events on their way settle, waits for the banks to go idle, and then
// clears every flag in one cycle.
module hdrf_band_control (
  input  logic            clk,
  input  logic            rst,
  input  logic [11:0]     rows,
  // commands from dispatch
  input  logic            row_start,
  input  logic            row_reset,
  input  logic [10:0]     row,
  input  logic            sof_clear,
  // lanes and banks
  input  logic [3:0]      clear_done,
  input  logic            router_idle,
  output logic            flush,
  output logic            flag_clear,
  // band state
  output logic            busy,
  output logic [10:0]     head,
  output logic            clearing,
  output logic [10:0]     clear_row,
  output logic [31:0][5:0] epoch,
  output logic [31:0]     gen,
  output logic            band_reset
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    DRAIN,
    CLEAR
  } state_t;

  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  state_t      state;
  logic [2:0]  settle_count;
  logic        reset_kind;
  logic [10:0] target;
  logic [3:0]  lanes_done;
  logic [5:0]  blocks;

  // epochs in a frame (rows / 64)
  assign blocks = rows[11:6];

  assign busy       = state != IDLE;
  assign flush      = busy && reset_kind;
  assign flag_clear = state == CLEAR;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      settle_count <= '0;
      reset_kind   <= 1'b0;
      target       <= '0;
      band_reset   <= 1'b0;
    end else begin
      band_reset   <= 1'b0;
      settle_count <= state == SETTLE ? settle_count - 3'd1 : SETTLE_CYCLES;
      case (state)
        IDLE: begin
          if (sof_clear || (row_start && row_reset)) begin
            state      <= SETTLE;
            reset_kind <= !sof_clear;
            target     <= row;
          end
        end
        SETTLE: begin
          if (settle_count == 3'd1) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (router_idle) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state      <= IDLE;
          reset_kind <= 1'b0;
          band_reset <= reset_kind;
        end
      endcase
    end
  end

  // head, clearing row, epochs and generations
  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= '0;
      clearing   <= 1'b0;
      clear_row  <= '0;
      lanes_done <= '0;
      epoch      <= '0;
      gen        <= '0;
    end else if (state == CLEAR) begin
      if (reset_kind) begin
        // the band restarts with the row whose second long row started
        head       <= target;
        clearing   <= 1'b1;
        clear_row  <= target;
        lanes_done <= '0;
        gen        <= '0;
        gen[target[4:0]] <= 1'b1;
        for (int s = 0; s < 32; s++) begin
          if (5'(s) >= target[4:0]) begin
            epoch[s] <= target[10:5];
          end else if (target[10:5] + 6'd1 == blocks) begin
            epoch[s] <= '0;
          end else begin
            epoch[s] <= target[10:5] + 6'd1;
          end
        end
      end else begin
        head       <= '0;
        clearing   <= 1'b0;
        lanes_done <= '0;
        epoch      <= '0;
        gen        <= '0;
      end
    end else if (row_start && !row_reset) begin
      clearing   <= 1'b1;
      clear_row  <= row;
      lanes_done <= '0;
      gen[row[4:0]] <= !gen[row[4:0]];
    end else if (clearing) begin
      if (&(lanes_done | clear_done)) begin
        // head row read out, the row 32 ahead takes its slot
        clearing   <= 1'b0;
        lanes_done <= '0;
        head       <= head + 11'd1 == {blocks, 5'd0} ? 11'd0 : head + 11'd1;
        epoch[head[4:0]] <= epoch[head[4:0]] + 6'd1 == blocks ? 6'd0 : epoch[head[4:0]] + 6'd1;
      end else begin
        lanes_done <= lanes_done | clear_done;
      end
    end
  end

  // Checks start once the reset has been held for eight cycles, which the
  // random start of the reset registers cannot mimic. Only the checks read
  // these flops, so synthesis removes them.
  logic [2:0] reset_count;
  logic       reset_seen;

  initial begin
    reset_count = '0;
    reset_seen  = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      reset_count <= '0;
    else if (reset_count != 3'd7)
      reset_count <= reset_count + 3'd1;
    if (rst && reset_count == 3'd7)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) row_start |-> !busy && !clearing)
    else $error("band command while the band is busy");

endmodule
