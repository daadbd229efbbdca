// AHB-Lite register block in hclk.
// Every transfer takes one wait state, in which the register is written or
// read into hrdata, so that all outputs come straight from flops. COMMIT,
// COUNT and RAM_DATA go on to the core through the register link and hold
// hreadyout low until it answers. After hresetn and after a reset of the core
// the whole configuration is sent again with NOW set.
module hdrf_ahb_regs
  import hdrf_top_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  input  logic        frame_toggle,
  input  logic        link_up,
  input  logic        core_running,
  output logic        snapshot_start,
  output snapshot_t   snapshot,
  input  logic        snapshot_idle,
  input  logic        snapshot_done,
  output logic        access_start,
  output access_t     access,
  input  logic        access_idle,
  input  logic        access_done,
  input  logic [38:0] access_result
);

  // word addresses, haddr[11:2]
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_INFO         = 10'h001;
  localparam logic [9:0] ADDR_GAIN         = 10'h004;
  localparam logic [9:0] ADDR_KNEE         = 10'h005;
  localparam logic [9:0] ADDR_MOTION       = 10'h006;
  localparam logic [9:0] ADDR_EVENT        = 10'h007;
  localparam logic [9:0] ADDR_FRAME        = 10'h008;
  localparam logic [9:0] ADDR_EST          = 10'h009;
  localparam logic [9:0] ADDR_COMMIT       = 10'h00C;
  localparam logic [9:0] ADDR_STATUS       = 10'h00D;
  localparam logic [9:0] ADDR_IRQ_EN       = 10'h00E;
  localparam logic [9:0] ADDR_RAM_ADDR     = 10'h010;
  localparam logic [9:0] ADDR_RAM_WDATA_HI = 10'h011;
  localparam logic [9:0] ADDR_RAM_DATA     = 10'h012;
  localparam logic [9:0] ADDR_RAM_RDATA_HI = 10'h013;

  localparam logic [31:0] ID_VALUE   = 32'h4844_5246;
  localparam logic [31:0] INFO_VALUE = 32'h0000_0044;

  typedef enum logic [1:0] {
    PHASE_READY,
    PHASE_ERROR,
    PHASE_DECIDE,
    PHASE_ACCESS
  } phase_t;

  phase_t      phase;
  logic [9:0]  addr_q;
  logic        write_q;

  logic        accept;
  logic        is_count;
  logic        known;
  logic        read_only;
  logic        transfer_error;

  logic        count_q;
  logic        commit_q;
  logic        ram_data_q;
  logic        ram_read_q;

  // configuration registers
  logic [11:0] gain;
  logic [11:0] knee_lo;
  logic [15:0] knee_slope;
  logic        motion_en;
  logic [8:0]  motion_cap;
  logic [1:0]  pol_mask;
  logic [8:0]  max_age;
  logic [5:0]  row_groups;
  logic [5:0]  row_groups_written;
  logic [3:0]  est_base;
  logic [4:0]  est_shift;
  logic [2:0]  est_k;

  // commit, status and RAM access registers
  logic [15:0] commit_frame;
  logic        commit_now;
  logic        commit_pending;
  logic        resend_pending;
  logic        snapshot_issued;
  logic        busy;
  logic [2:0]  status;
  logic [2:0]  status_set;
  logic [2:0]  irq_en;
  logic        core_running_q;
  logic        frame_toggle_hclk;
  logic        frame_seen;
  logic [10:0] ram_word;
  logic [1:0]  ram_partition;
  logic [6:0]  ram_wdata_hi;
  logic [6:0]  ram_rdata_hi;
  logic        access_want;
  logic        access_issued;
  logic [31:0] read_value;

  // address phase decode
  assign accept = hsel && hready && htrans[1];
  assign is_count = (haddr[11:8] == 4'h1) && (haddr[5:2] <= 4'd12);

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    case (haddr[11:2])
      ADDR_ID, ADDR_INFO, ADDR_RAM_RDATA_HI: read_only = 1'b1;
      ADDR_GAIN, ADDR_KNEE, ADDR_MOTION, ADDR_EVENT, ADDR_FRAME, ADDR_EST,
      ADDR_COMMIT, ADDR_STATUS, ADDR_IRQ_EN, ADDR_RAM_ADDR, ADDR_RAM_WDATA_HI,
      ADDR_RAM_DATA: read_only = 1'b0;
      default: begin
        known = is_count;
        read_only = 1'b1;
      end
    endcase
  end

  assign transfer_error = (hsize != 3'd2) || (haddr[1:0] != 2'b00) || !known || (hwrite && read_only);

  // read multiplexer for the registers that the block holds itself
  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_INFO:         read_value = INFO_VALUE;
      ADDR_GAIN:         read_value[11:0] = gain;
      ADDR_KNEE:         read_value = {knee_slope, 4'd0, knee_lo};
      ADDR_MOTION:       read_value = {15'd0, motion_cap, 7'd0, motion_en};
      ADDR_EVENT:        read_value = {15'd0, max_age, 6'd0, pol_mask};
      ADDR_FRAME:        read_value[5:0] = row_groups;
      ADDR_EST:          read_value = {13'd0, est_k, 3'd0, est_shift, 4'd0, est_base};
      ADDR_COMMIT:       read_value[0] = busy;
      ADDR_STATUS:       read_value[2:0] = status;
      ADDR_IRQ_EN:       read_value[2:0] = irq_en;
      ADDR_RAM_ADDR:     read_value = {14'd0, ram_partition, 5'd0, ram_word};
      ADDR_RAM_WDATA_HI: read_value[6:0] = ram_wdata_hi;
      ADDR_RAM_RDATA_HI: read_value[6:0] = ram_rdata_hi;
      default:           read_value = '0;
    endcase
  end

  // FRAME stores 0 as 1 and anything over 34 as 34
  always_comb begin
    if (hwdata[5:0] == 6'd0) begin
      row_groups_written = 6'd1;
    end else if (hwdata[5:0] > 6'd34) begin
      row_groups_written = 6'd34;
    end else begin
      row_groups_written = hwdata[5:0];
    end
  end

  assign busy = commit_pending || resend_pending;

  // transfer sequence and registered bus outputs
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      addr_q <= '0;
      write_q <= 1'b0;
      count_q <= 1'b0;
      commit_q <= 1'b0;
      ram_data_q <= 1'b0;
    end else begin
      case (phase)
        PHASE_READY: begin
          if (accept) begin
            addr_q <= haddr[11:2];
            write_q <= hwrite;
            count_q <= is_count;
            commit_q <= (haddr[11:2] == ADDR_COMMIT) && hwrite;
            ram_data_q <= (haddr[11:2] == ADDR_RAM_DATA);
            hreadyout <= 1'b0;
            hresp <= transfer_error;
            phase <= transfer_error ? PHASE_ERROR : PHASE_DECIDE;
          end else begin
            hresp <= 1'b0;
          end
        end

        // second cycle of the ERROR response
        PHASE_ERROR: begin
          hreadyout <= 1'b1;
          phase <= PHASE_READY;
        end

        PHASE_DECIDE: begin
          if (count_q || ram_data_q) begin
            phase <= PHASE_ACCESS;
          end else if (!commit_q || !busy) begin
            hrdata <= write_q ? 32'd0 : read_value;
            hreadyout <= 1'b1;
            phase <= PHASE_READY;
          end
        end

        PHASE_ACCESS: begin
          if (access_done) begin
            hrdata <= write_q ? 32'd0 : access_result[31:0];
            hreadyout <= 1'b1;
            phase <= PHASE_READY;
          end
        end

        default: phase <= PHASE_READY;
      endcase
    end
  end

  // register writes, in the wait state where hwdata is valid
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      gain <= 12'h100;
      knee_lo <= 12'd3072;
      knee_slope <= 16'd256;
      motion_en <= 1'b1;
      motion_cap <= 9'd0;
      pol_mask <= 2'd3;
      max_age <= 9'd64;
      row_groups <= 6'd34;
      est_base <= 4'd4;
      est_shift <= 5'd12;
      est_k <= 3'd2;
      irq_en <= 3'd0;
      ram_word <= '0;
      ram_partition <= '0;
      ram_wdata_hi <= '0;
    end else if (phase == PHASE_DECIDE && write_q) begin
      case (addr_q)
        ADDR_GAIN: begin
          gain <= hwdata[11:0];
        end
        ADDR_KNEE: begin
          knee_lo <= hwdata[11:0];
          knee_slope <= hwdata[31:16];
        end
        ADDR_MOTION: begin
          motion_en <= hwdata[0];
          motion_cap <= hwdata[16:8];
        end
        ADDR_EVENT: begin
          pol_mask <= hwdata[1:0];
          max_age <= hwdata[16:8];
        end
        ADDR_FRAME: begin
          row_groups <= row_groups_written;
        end
        ADDR_EST: begin
          est_base <= hwdata[3:0];
          est_shift <= hwdata[12:8];
          est_k <= hwdata[18:16];
        end
        ADDR_IRQ_EN: begin
          irq_en <= hwdata[2:0];
        end
        ADDR_RAM_ADDR: begin
          ram_word <= hwdata[10:0];
          ram_partition <= hwdata[17:16];
        end
        ADDR_RAM_WDATA_HI: begin
          ram_wdata_hi <= hwdata[6:0];
        end
        default: begin
        end
      endcase
    end
  end

  // snapshot requests: commits, and resends after either reset
  assign snapshot_start = link_up && snapshot_idle && busy && !snapshot_issued;

  always_comb begin
    snapshot.gain = gain;
    snapshot.knee_lo = knee_lo;
    snapshot.knee_slope = knee_slope;
    snapshot.motion_en = motion_en;
    snapshot.motion_cap = motion_cap;
    snapshot.pol_mask = pol_mask;
    snapshot.max_age = max_age;
    snapshot.row_groups = row_groups;
    snapshot.est_base = est_base;
    snapshot.est_shift = est_shift;
    snapshot.est_k = est_k;
    snapshot.frame = commit_frame;
    snapshot.now = commit_now || resend_pending;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_frame <= '0;
      commit_now <= 1'b0;
      commit_pending <= 1'b0;
      resend_pending <= 1'b1;
      snapshot_issued <= 1'b0;
    end else begin
      if (!link_up) begin
        resend_pending <= 1'b1;
        snapshot_issued <= 1'b0;
      end else if (snapshot_start) begin
        snapshot_issued <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_issued <= 1'b0;
        commit_pending <= 1'b0;
        resend_pending <= 1'b0;
      end
      if (phase == PHASE_DECIDE && commit_q && !busy) begin
        commit_frame <= hwdata[15:0];
        commit_now <= hwdata[16];
        commit_pending <= 1'b1;
      end
    end
  end

  // First beat of a frame on port 0, as a toggle from core_clk. The
  // synchronizer and the copy that it is compared with are held clear while
  // the core is in reset, when the core clears its toggle too, so that the
  // reset itself never looks like a frame.
  hdrf_sync u_frame_sync (
    .clk (hclk),
    .rst (!core_running),
    .d   (frame_toggle),
    .q   (frame_toggle_hclk)
  );

  always_ff @(posedge hclk) begin
    if (!core_running) begin
      frame_seen <= 1'b0;
    end else begin
      frame_seen <= frame_toggle_hclk;
    end
  end

  // status and interrupt
  assign status_set[0] = core_running && !core_running_q;
  assign status_set[1] = snapshot_done && commit_pending;
  assign status_set[2] = core_running && (frame_toggle_hclk != frame_seen);

  always_ff @(posedge hclk) begin
    core_running_q <= core_running;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      if (phase == PHASE_DECIDE && write_q && addr_q == ADDR_STATUS) begin
        status <= (status & ~hwdata[2:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      irq <= |(status & irq_en);
    end
  end

  // accesses that the core answers
  assign access_start = link_up && access_idle && access_want && !access_issued;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_want <= 1'b0;
      access_issued <= 1'b0;
      ram_read_q <= 1'b0;
      ram_rdata_hi <= '0;
      access <= '0;
    end else begin
      if (phase == PHASE_DECIDE && (count_q || ram_data_q)) begin
        access_want <= 1'b1;
        ram_read_q <= ram_data_q && !write_q;
        if (count_q) begin
          access.kind <= ACCESS_COUNT;
          access.partition <= addr_q[5:4];
          access.addr <= {7'd0, addr_q[3:0]};
        end else begin
          access.kind <= write_q ? ACCESS_RAM_WRITE : ACCESS_RAM_READ;
          access.partition <= ram_partition;
          access.addr <= ram_word;
        end
        access.wdata <= {ram_wdata_hi, hwdata};
      end
      if (!link_up) begin
        access_issued <= 1'b0;
      end else if (access_start) begin
        access_issued <= 1'b1;
      end else if (access_done) begin
        access_issued <= 1'b0;
        access_want <= 1'b0;
        if (ram_read_q) begin
          ram_rdata_hi <= access_result[38:32];
        end
      end
    end
  end

endmodule
