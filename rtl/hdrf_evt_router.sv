// Eight event queues and their motion banks
module hdrf_evt_router (
  input  logic                  clk,
  input  logic                  rst,
  // events from dispatch, entry = {gen, address, nibble}
  input  logic [1:0]            push_valid,
  input  logic [1:0][2:0]       push_bank,
  input  logic [1:0][11:0]      push_entry,
  // band control
  input  logic                  flush,
  input  logic                  flag_clear,
  input  logic                  band_clearing,
  output logic                  idle,
  // lane read ports
  input  logic [7:0]            mrd_valid,
  input  logic [7:0][7:0]       mrd_addr,
  input  logic [7:0]            mrd_clear,
  output logic [7:0]            mrd_grant,
  output logic [7:0]            mrd_rvalid,
  output logic [7:0][31:0]      mrd_rdata,
  // counter increments
  output logic [1:0]            queue_drops,
  output logic [3:0]            applied,
  output logic [6:0]            discarded
);

  logic [7:0]       queue_empty;
  logic [7:0]       bank_busy;
  logic [7:0]       bank_applied;
  logic [7:0]       bank_discarded;
  logic [7:0][1:0]  bank_dropped;
  logic [7:0][3:0]  bank_flushed;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0]  push;
    logic        head_valid;
    logic [11:0] head_entry;
    logic        pop;

    assign push[0] = push_valid[0] && push_bank[0] == 3'(b);
    assign push[1] = push_valid[1] && push_bank[1] == 3'(b);

    hdrf_event_queue u_queue (
      .clk        (clk),
      .rst        (rst),
      .push       (push),
      .push_entry (push_entry),
      .pop        (pop),
      .flush      (flush),
      .head_valid (head_valid),
      .head_entry (head_entry),
      .empty      (queue_empty[b]),
      .dropped    (bank_dropped[b]),
      .flushed    (bank_flushed[b])
    );

    hdrf_motion_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .mrd_valid   (mrd_valid[b]),
      .mrd_addr    (mrd_addr[b]),
      .mrd_clear   (mrd_clear[b]),
      .mrd_grant   (mrd_grant[b]),
      .mrd_rvalid  (mrd_rvalid[b]),
      .mrd_rdata   (mrd_rdata[b]),
      .queue_valid (head_valid),
      .queue_entry (head_entry),
      .queue_hold  (flush),
      .queue_pop   (pop),
      .flag_clear  (flag_clear),
      .band_clearing (band_clearing),
      .applied     (bank_applied[b]),
      .discarded   (bank_discarded[b]),
      .busy        (bank_busy[b])
    );
  end

  // counter increments, summed over three cycles
  logic [7:0][3:0] discard_bank;
  logic [7:0]      apply_bank;
  logic [1:0][5:0] discard_half;
  logic [1:0][2:0] apply_half;
  logic [1:0]      drops_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle         <= 1'b0;
      discard_bank <= '0;
      apply_bank   <= '0;
      discard_half <= '0;
      apply_half   <= '0;
      drops_early  <= '0;
      queue_drops  <= '0;
      applied      <= '0;
      discarded    <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        discard_bank[b] <= bank_flushed[b] + 4'(bank_discarded[b]);
      end
      apply_bank <= bank_applied;
      for (int h = 0; h < 2; h++) begin
        logic [5:0] discards;
        logic [2:0] applies;
        discards = '0;
        applies  = '0;
        for (int b = 4 * h; b < 4 * h + 4; b++) begin
          discards = discards + 6'(discard_bank[b]);
          applies  = applies + 3'(apply_bank[b]);
        end
        discard_half[h] <= discards;
        apply_half[h]   <= applies;
      end
      drops_early <= bank_dropped[0] + bank_dropped[1] + bank_dropped[2] + bank_dropped[3]
                   + bank_dropped[4] + bank_dropped[5] + bank_dropped[6] + bank_dropped[7];
      idle        <= &queue_empty && !(|bank_busy);
      queue_drops <= drops_early;
      applied     <= 4'(apply_half[0]) + 4'(apply_half[1]);
      discarded   <= 7'(discard_half[0]) + 7'(discard_half[1]);
    end
  end

endmodule
