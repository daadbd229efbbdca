// Core side of the register link: partition configuration, counter reads and RAM accesses
module hdrf_top_core_ctrl
  import hdrf_top_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst,

  input  logic                        snapshot_valid,
  input  snapshot_t                   snapshot,
  output logic                        snapshot_respond,
  output logic                        access_ready,
  input  logic                        access_valid,
  input  access_t                     access,
  output logic                        access_respond,
  output logic [38:0]                 access_result,

  output logic [PARTITIONS-1:0][11:0] cfg_gain,
  output logic [PARTITIONS-1:0][11:0] cfg_knee_lo,
  output logic [PARTITIONS-1:0][15:0] cfg_knee_slope,
  output logic [PARTITIONS-1:0]       cfg_motion_en,
  output logic [PARTITIONS-1:0][8:0]  cfg_motion_cap,
  output logic [PARTITIONS-1:0][1:0]  cfg_pol_mask,
  output logic [PARTITIONS-1:0][8:0]  cfg_max_age,
  output logic [PARTITIONS-1:0][11:0] cfg_rows,
  output logic [PARTITIONS-1:0][3:0]  cfg_est_base,
  output logic [PARTITIONS-1:0][4:0]  cfg_est_shift,
  output logic [PARTITIONS-1:0][2:0]  cfg_est_k,
  output logic [PARTITIONS-1:0][15:0] cfg_frame,
  output logic [PARTITIONS-1:0]       cfg_now,
  output logic [PARTITIONS-1:0]       cfg_seq,
  output logic [PARTITIONS-1:0][3:0]  sts_sel,
  input  logic [PARTITIONS-1:0][31:0] sts_data,

  output logic [PARTITIONS-1:0]       ram_request,
  output logic                        ram_write,
  output logic [10:0]                 ram_addr,
  output logic [38:0]                 ram_wdata,
  input  logic [PARTITIONS-1:0]       ram_done,
  input  logic [PARTITIONS-1:0][38:0] ram_rdata
);

  // The partition shows the new counter from the third edge after sts_sel
  // changes and we register it once more, so we take it at the sixth edge.
  localparam logic [2:0] COUNT_WAIT = 3'd5;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_COUNTER,
    ACCESS_RAM
  } access_state_t;

  logic                        load;
  logic [PARTITIONS-1:0][5:0]  row_groups;
  access_state_t               state;
  logic [1:0]                  partition;
  logic [2:0]                  wait_count;
  logic [PARTITIONS-1:0][31:0] sts_data_q;

  // snapshot into every partition's registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      load <= 1'b0;
      snapshot_respond <= 1'b0;
    end else begin
      load <= snapshot_valid;
      snapshot_respond <= load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        cfg_gain[q] <= 12'h100;
        cfg_knee_lo[q] <= 12'd3072;
        cfg_knee_slope[q] <= 16'd256;
        cfg_motion_en[q] <= 1'b1;
        cfg_motion_cap[q] <= 9'd0;
        cfg_pol_mask[q] <= 2'd3;
        cfg_max_age[q] <= 9'd64;
        row_groups[q] <= 6'd34;
        cfg_est_base[q] <= 4'd4;
        cfg_est_shift[q] <= 5'd12;
        cfg_est_k[q] <= 3'd2;
        cfg_frame[q] <= 16'd0;
        cfg_now[q] <= 1'b1;
        cfg_seq[q] <= 1'b0;
      end
    end else if (load) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        cfg_gain[q] <= snapshot.gain;
        cfg_knee_lo[q] <= snapshot.knee_lo;
        cfg_knee_slope[q] <= snapshot.knee_slope;
        cfg_motion_en[q] <= snapshot.motion_en;
        cfg_motion_cap[q] <= snapshot.motion_cap;
        cfg_pol_mask[q] <= snapshot.pol_mask;
        cfg_max_age[q] <= snapshot.max_age;
        row_groups[q] <= snapshot.row_groups;
        cfg_est_base[q] <= snapshot.est_base;
        cfg_est_shift[q] <= snapshot.est_shift;
        cfg_est_k[q] <= snapshot.est_k;
        cfg_frame[q] <= snapshot.frame;
        cfg_now[q] <= snapshot.now;
        cfg_seq[q] <= !cfg_seq[q];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      cfg_rows[q] = {row_groups[q], 6'd0};
    end
  end

  // counter and RAM accesses
  assign access_ready = (state == ACCESS_IDLE);
  assign access_respond = (state == ACCESS_COUNTER && wait_count == COUNT_WAIT) ||
                          (state == ACCESS_RAM && ram_done[partition]);
  assign access_result = (state == ACCESS_COUNTER) ? {7'd0, sts_data_q[partition]} : ram_rdata[partition];

  always_ff @(posedge core_clk) begin
    sts_data_q <= sts_data;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= ACCESS_IDLE;
      partition <= '0;
      wait_count <= '0;
      sts_sel <= '0;
      ram_request <= '0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_request <= '0;
      wait_count <= state == ACCESS_COUNTER ? wait_count + 1'b1 : '0;
      case (state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            partition <= access.partition;
            if (access.kind == ACCESS_COUNT) begin
              sts_sel[access.partition] <= access.addr[3:0];
              state <= ACCESS_COUNTER;
            end else begin
              ram_request[access.partition] <= 1'b1;
              ram_write <= (access.kind == ACCESS_RAM_WRITE);
              ram_addr <= access.addr;
              ram_wdata <= access.wdata;
              state <= ACCESS_RAM;
            end
          end
        end

        ACCESS_COUNTER: begin
          if (access_respond) begin
            state <= ACCESS_IDLE;
          end
        end

        ACCESS_RAM: begin
          if (access_respond) begin
            state <= ACCESS_IDLE;
          end
        end

        default: state <= ACCESS_IDLE;
      endcase
    end
  end

endmodule
