// A motion bank holds 4-bit motion counts in one 256x32 RAM, with live and gen
// flags in flops. A fixed four-cycle frame has two read slots and then two write
// slots. An operation issued into read slot i reads at the next edge, has its
// data registered one edge later and writes back in write slot i, three cycles
// after its issue. The second operation of a frame takes data and flags of the
// first one from the write register when both touch the same word.
module hdrf_motion_bank #(
  parameter bit CHECK_READS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  // lane read port
  input  logic        mrd_valid,
  input  logic [7:0]  mrd_addr,
  input  logic        mrd_clear,
  output logic        mrd_grant,
  output logic        mrd_rvalid,
  output logic [31:0] mrd_rdata,
  // event queue head, entry = {gen, address, nibble}
  input  logic        queue_valid,
  input  logic [11:0] queue_entry,
  input  logic        queue_hold,
  output logic        queue_pop,
  input  logic        flag_clear,
  input  logic        band_clearing,
  output logic        applied,
  output logic        discarded,
  output logic        busy
);

  localparam int WORDS = 240;
  localparam int GROUPS = 15;

  typedef struct packed {
    logic       valid;
    logic       lane;
    logic       clear;
    logic [7:0] addr;
    logic [2:0] nibble;
    logic       gen;
  } op_t;

  // operation in each stage, with the word's flags from the second stage on
  op_t         issue;
  op_t         flagged;
  logic [15:0] flagged_group_live;
  logic [15:0] flagged_group_gen;
  logic        flagged_live;
  logic        flagged_gen;
  op_t         update;
  logic        update_live;
  logic        update_gen;
  logic        update_write;
  logic        update_forward;

  // flags in groups of 16 words, a group read at issue and the word a cycle later
  logic [GROUPS-1:0][15:0] live;
  logic [GROUPS-1:0][15:0] gen;

  // ---------------------------------------------------------------------------
  // read slots, lane first and then the queue head

  logic [1:0] phase;
  logic       select;
  op_t        selected;

  // frame phase, 0 and 1 select the operations of read slots 0 and 1
  always_ff @(posedge clk) begin
    if (rst) begin
      phase  <= 2'd0;
      select <= 1'b1;
    end else begin
      phase  <= phase + 2'd1;
      select <= phase == 2'd3 || phase == 2'd0;
    end
  end

  assign mrd_grant = select && mrd_valid;
  assign queue_pop = select && !mrd_valid && queue_valid && !queue_hold;

  // A clearing read only clears while band control has a row to clear. After
  // a clear at start of frame the lanes may still be reading out a row of the
  // old band, and those reads must not toggle the new band's flags.
  always_comb begin
    selected = '0;
    if (mrd_grant) begin
      selected.valid = 1'b1;
      selected.lane  = 1'b1;
      selected.clear = mrd_clear && band_clearing;
      selected.addr  = mrd_addr;
    end else if (queue_pop) begin
      selected.valid  = 1'b1;
      selected.addr   = queue_entry[10:3];
      selected.nibble = queue_entry[2:0];
      selected.gen    = queue_entry[11];
    end
  end

  // ---------------------------------------------------------------------------
  // flags of the word, with the bypass from the operation ahead in the frame

  logic update_new_live;
  logic update_new_gen;
  logic [15:0] group_live;
  logic [15:0] group_gen;
  logic forward;
  logic effective_live;
  logic effective_gen;
  logic write;

  // Group 15 holds no word. It reads as zeros from a constant sixteenth group,
  // so that the index stays in range.
  logic [15:0][15:0] all_live;
  logic [15:0][15:0] all_gen;

  assign all_live     = {16'd0, live};
  assign all_gen      = {16'd0, gen};
  assign group_live   = all_live[issue.addr[7:4]];
  assign group_gen    = all_gen[issue.addr[7:4]];
  assign flagged_live = flagged_group_live[flagged.addr[3:0]];
  assign flagged_gen  = flagged_group_gen[flagged.addr[3:0]];

  assign update_new_live = update.clear ? 1'b0 : (update_write || update_live);
  assign update_new_gen  = update.clear ? !update_gen : update_gen;

  assign forward        = update.valid && update.addr == flagged.addr;
  assign effective_live = forward ? update_new_live : flagged_live;
  assign effective_gen  = forward ? update_new_gen : flagged_gen;
  assign write          = flagged.valid && !flagged.lane && effective_gen == flagged.gen;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue.valid   <= 1'b0;
      flagged.valid <= 1'b0;
      update.valid  <= 1'b0;
    end else begin
      issue.valid   <= selected.valid;
      flagged.valid <= issue.valid;
      update.valid  <= flagged.valid;
    end
    // a band clear also turns the clearing reads on their way into plain reads
    {issue.lane, issue.clear, issue.addr, issue.nibble, issue.gen}
      <= {selected.lane, selected.clear && !flag_clear, selected.addr, selected.nibble, selected.gen};
    {flagged.lane, flagged.clear, flagged.addr, flagged.nibble, flagged.gen}
      <= {issue.lane, issue.clear && !flag_clear, issue.addr, issue.nibble, issue.gen};
    {update.lane, update.clear, update.addr, update.nibble, update.gen}
      <= {flagged.lane, flagged.clear && !flag_clear, flagged.addr, flagged.nibble, flagged.gen};
    update_write   <= write;
    update_forward <= forward;
  end

  // A band clear also clears the flags that operations on their way have
  // already read. Only lane reads can be on their way then, and they return
  // zero like every read after the clear.
  always_ff @(posedge clk) begin
    if (flag_clear) begin
      flagged_group_live <= '0;
      flagged_group_gen  <= '0;
      update_live        <= 1'b0;
      update_gen         <= 1'b0;
    end else begin
      flagged_group_live <= group_live;
      flagged_group_gen  <= group_gen;
      update_live        <= effective_live;
      update_gen         <= effective_gen;
    end
  end

  // ---------------------------------------------------------------------------
  // RAM, read in phases 1 and 2 and written in phases 3 and 0

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else if (select) begin
      ram_ce <= selected.valid;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= write;
      ram_we <= write;
    end
    ram_addr <= select ? selected.addr : flagged.addr;
  end

  hdrf_sram_256x32 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    read_word <= ram_rdata;
  end

  // ---------------------------------------------------------------------------
  // accumulate (bypass, live mask, saturating add on one nibble)

  logic [31:0] write_word;
  logic [31:0] base_word;
  logic [31:0] new_word;

  always_comb begin
    base_word = update_forward ? write_word : read_word;
    if (!update_live) begin
      base_word = '0;
    end
    new_word = base_word;
    for (int n = 0; n < 8; n++) begin
      if (update_write && update.nibble == 3'(n) && base_word[4*n +: 4] != 4'hf) begin
        new_word[4*n +: 4] = base_word[4*n +: 4] + 4'd1;
      end
    end
  end

  assign ram_wdata = new_word;

  always_ff @(posedge clk) begin
    if (update.valid) begin
      write_word <= new_word;
    end
  end

  // Flags are written in the write slot by events and clearing reads. The RAM
  // keeps the old data of a cleared word, which the live flag hides.
  always_ff @(posedge clk) begin
    if (rst || flag_clear) begin
      live <= '0;
      gen  <= '0;
    end else if (update.valid && (update_write || update.clear) && update.addr < 8'(WORDS)) begin
      live[update.addr[7:4]][update.addr[3:0]] <= update_new_live;
      gen[update.addr[7:4]][update.addr[3:0]]  <= update_new_gen;
    end
  end

  // ---------------------------------------------------------------------------
  // results

  always_ff @(posedge clk) begin
    if (rst) begin
      mrd_rvalid <= 1'b0;
      applied    <= 1'b0;
      discarded  <= 1'b0;
    end else begin
      mrd_rvalid <= update.valid && update.lane;
      applied    <= update.valid && !update.lane && update_write;
      discarded  <= update.valid && !update.lane && !update_write;
    end
    mrd_rdata <= base_word;
  end

  assign busy = (issue.valid && (!issue.lane || issue.clear))
             || (flagged.valid && (!flagged.lane || flagged.clear))
             || (update.valid && (!update.lane || update.clear));

  // ---------------------------------------------------------------------------
  // checks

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

  // Every read must return the value that the last operation on its word left
  // behind. The shadow copy exists only for this check and drives no logic.
  if (CHECK_READS) begin : g_check_reads
    logic [31:0] shadow_word [256];
    logic [255:0] shadow_live;
    logic [255:0] shadow_gen;

    always_ff @(posedge clk) begin
      if (rst || flag_clear) begin
        shadow_live <= '0;
        shadow_gen  <= '0;
      end else if (update.valid) begin
        if (reset_seen)
          assert (update_live == shadow_live[update.addr]
                  && update_gen == shadow_gen[update.addr]
                  && (!update_live || base_word == shadow_word[update.addr]))
            else $error("motion bank read of word %0d does not return its last value", update.addr);
        shadow_word[update.addr] <= new_word;
        shadow_live[update.addr] <= update_new_live;
        shadow_gen[update.addr]  <= update_new_gen;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) mrd_valid |-> mrd_addr < 8'(WORDS))
    else $error("lane read address out of range");

endmodule
