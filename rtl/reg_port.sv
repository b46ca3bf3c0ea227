module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        status_sat,
  input  logic        status_smp_frame,
  input  logic        status_desc_frame,
  input  logic        status_pair,
  input  logic        status_head_miss,

  output logic [15:0] cfg_noise,
  output logic [2:0]  cfg_sweeps
);

  localparam logic [15:0] NOISE_DEFAULT = 16'h0100;
  localparam logic [2:0] SWEEPS_DEFAULT = 3'd2;

  // control side
  logic        access;
  logic        write_noise;
  logic        write_sweeps;
  logic        write_status;
  logic        sweeps_legal;
  logic [15:0] read_value;

  logic [15:0] noise;
  logic [2:0]  sweeps;
  logic [4:0]  clear_mask;
  logic        pending;
  logic        send;

  logic        transfer_req;
  logic [15:0] transfer_noise;
  logic [2:0]  transfer_sweeps;
  logic [4:0]  transfer_clear;

  logic        ack_synced;
  logic        stale_synced;
  logic [4:0]  status_synced;

  // core side
  logic        req_synced;
  logic        transfer_ack;
  logic        capture;
  logic        core_stale;
  logic [4:0]  status_core;
  logic [4:0]  status_events;
  logic [4:0]  status_clear;

  // register access
  assign access = reg_req & ~reg_ack;
  assign write_noise = access & reg_we & (reg_addr == 4'h0);
  assign write_sweeps = access & reg_we & (reg_addr == 4'h1);
  assign write_status = access & reg_we & (reg_addr == 4'h2) & (reg_wdata[4:0] != 5'd0);
  assign sweeps_legal = (reg_wdata[2:0] != 3'd0) & (reg_wdata[2:0] <= 3'd4);

  always_comb begin
    case (reg_addr)
      4'h0: read_value = noise;
      4'h1: read_value = {13'd0, sweeps};
      4'h2: read_value = {11'd0, status_synced};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
      noise <= NOISE_DEFAULT;
      sweeps <= SWEEPS_DEFAULT;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access & ~reg_we) ? read_value : 16'd0;

      if (write_noise) begin
        noise <= reg_wdata;
      end

      if (write_sweeps & sweeps_legal) begin
        sweeps <= reg_wdata[2:0];
      end
    end
  end

  // request to the core
  // pending starts high so the defaults reach the core after a control reset
  // an abandoned request is then low for at least one control period, which the
  // core always sees because that period is longer than two core periods
  assign send = (pending | stale_synced) & ~transfer_req & ~ack_synced;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      pending <= 1'b1;
      clear_mask <= 5'd0;
      transfer_req <= 1'b0;
    end else begin
      if (write_noise | write_sweeps | write_status) begin
        pending <= 1'b1;
      end else if (send) begin
        pending <= 1'b0;
      end

      if (write_status) begin
        clear_mask <= reg_wdata[4:0] | (send ? 5'd0 : clear_mask);
      end else if (send) begin
        clear_mask <= 5'd0;
      end

      if (send) begin
        transfer_req <= 1'b1;
      end else if (ack_synced) begin
        transfer_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (send) begin
      transfer_noise <= noise;
      transfer_sweeps <= sweeps;
      transfer_clear <= clear_mask;
    end
  end

  // these synchronizers mirror core state, so the control reset leaves them alone
  // and a restarted transfer waits for the real acknowledge to fall
  sync_bit u_ack_sync (
    .clk   (ctrl_clk),
    .rst_n (1'b1),
    .d     (transfer_ack),
    .q     (ack_synced)
  );

  sync_bit u_stale_sync (
    .clk   (ctrl_clk),
    .rst_n (1'b1),
    .d     (core_stale),
    .q     (stale_synced)
  );

  // status bits, each synchronized alone
  sync_bit u_sat_sync (
    .clk   (ctrl_clk),
    .rst_n (1'b1),
    .d     (status_core[0]),
    .q     (status_synced[0])
  );

  sync_bit u_smp_frame_sync (
    .clk   (ctrl_clk),
    .rst_n (1'b1),
    .d     (status_core[1]),
    .q     (status_synced[1])
  );

  sync_bit u_desc_frame_sync (
    .clk   (ctrl_clk),
    .rst_n (1'b1),
    .d     (status_core[2]),
    .q     (status_synced[2])
  );

  sync_bit u_pair_sync (
    .clk   (ctrl_clk),
    .rst_n (1'b1),
    .d     (status_core[3]),
    .q     (status_synced[3])
  );

  sync_bit u_head_miss_sync (
    .clk   (ctrl_clk),
    .rst_n (1'b1),
    .d     (status_core[4]),
    .q     (status_synced[4])
  );

  // core copy
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transfer_req),
    .q     (req_synced)
  );

  assign capture = req_synced & ~transfer_ack;
  assign status_events = {status_head_miss, status_pair, status_desc_frame, status_smp_frame, status_sat};
  assign status_clear = capture ? transfer_clear : 5'd0;

  // core_stale starts high so the control side resends its values after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_ack <= 1'b0;
      core_stale <= 1'b1;
      cfg_noise <= NOISE_DEFAULT;
      cfg_sweeps <= SWEEPS_DEFAULT;
      status_core <= 5'd0;
    end else begin
      transfer_ack <= req_synced;
      status_core <= (status_core & ~status_clear) | status_events;

      if (capture) begin
        core_stale <= 1'b0;
        cfg_noise <= transfer_noise;
        cfg_sweeps <= transfer_sweeps;
      end
    end
  end

endmodule
