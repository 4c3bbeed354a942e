// Register port handshake between clk_reg and the core clock.
module reg_port (
  input  logic        clk_reg_port,
  input  logic        reg_reset,
  input  logic        reg_reset_pin_n,
  input  logic        clk_always,
  input  logic        core_reset,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack_q,
  output logic [31:0] rp_rdata,
  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // REG SIDE
  logic        request_q;
  logic        hold_write_q;
  logic [7:0]  hold_address_q;
  logic [31:0] hold_write_data_q;
  logic [31:0] rdata_q;
  logic        acknowledge_sync;
  logic        begin_access;
  logic        end_access;
  logic        port_ready;
  logic        request_level;

  // CORE SIDE
  logic        request_sync;
  logic        replay_q;
  logic        running_q;
  logic        dropped_q;
  logic        acknowledge_q;
  logic        start_q;
  logic        copy_write_q;
  logic [7:0]  copy_address_q;
  logic [31:0] copy_write_data_q;
  logic [31:0] read_hold_q;
  logic        take_request;
  logic        take_replay;

  // REQUEST CAPTURE
  // A new request waits until the acknowledge synchronizer reads low, so an
  // acknowledge the core still holds for an earlier request (for example one
  // dropped by a reset of this side) is never taken for the new one. The ack
  // cycle itself is excluded because rp_req still belongs to the old access.
  assign begin_access = rp_req & ~request_q & ~acknowledge_sync & ~rp_ack_q;
  assign end_access = request_q & acknowledge_sync;

  always_ff @(posedge clk_reg_port) begin
    if (reg_reset) begin
      request_q <= 1'b0;
      rp_ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      rp_ack_q <= end_access;
      if (begin_access) begin
        request_q <= 1'b1;
      end else if (end_access) begin
        request_q <= 1'b0;
      end
      if (end_access) begin
        rdata_q <= hold_write_q ? 32'd0 : read_hold_q;
      end
    end
  end

  always_ff @(posedge clk_reg_port) begin
    if (begin_access) begin
      hold_write_q <= rp_we;
      hold_address_q <= rp_addr;
      hold_write_data_q <= rp_wdata;
    end
  end

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk      (clk_reg_port),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  assign rp_rdata = rdata_q;

  // CORE HANDSHAKE
  // request_q has only the synchronous reset and powers up at random. The level
  // that the core sees is held low from the moment the reset pin falls until
  // that reset has ended, and so past the edge at which it clears request_q.
  assign port_ready = reg_reset_pin_n & ~reg_reset;
  assign request_level = request_q & port_ready;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk      (clk_always),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  assign take_request = request_sync & ~running_q & ~acknowledge_q;
  assign take_replay = replay_q & ~core_reset;

  // A request that falls while its access runs was dropped by a reset of
  // the reg side. The access completes without an acknowledge, so a new
  // request is never answered with the old one's result.
  always_ff @(posedge clk_always) begin
    if (core_reset) begin
      running_q <= 1'b0;
      dropped_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= take_request | take_replay;
      if (take_request | take_replay) begin
        running_q <= 1'b1;
        dropped_q <= 1'b0;
      end else if (running_q & access_done) begin
        running_q <= 1'b0;
      end else if (running_q & ~request_sync) begin
        dropped_q <= 1'b1;
      end
    end
  end

  // A core reset leaves a raised acknowledge in place, because the reg side may
  // already hold it in its synchronizer and copy read_hold_q at any later edge.
  // The acknowledge falls only with its request. A write whose request is still
  // open when the reset ends runs once more, since the reset undid it. A read
  // does not, and the reg side returns the word read before the reset.
  always_ff @(posedge clk_always) begin
    if (~request_sync) begin
      acknowledge_q <= 1'b0;
    end else if (~core_reset & running_q & access_done) begin
      acknowledge_q <= ~dropped_q;
    end
  end

  // The replay is decided in the reset's last cycle. After a power-up the
  // acknowledge has fallen by then, because the request level is low from the
  // first edges and no acknowledge rises during a reset.
  always_ff @(posedge clk_always) begin
    if (core_reset) begin
      replay_q <= acknowledge_q & request_sync & copy_write_q;
    end else begin
      replay_q <= 1'b0;
    end
  end

  // CORE COPIES
  always_ff @(posedge clk_always) begin
    if (take_request) begin
      copy_write_q <= hold_write_q;
      copy_address_q <= hold_address_q;
      copy_write_data_q <= hold_write_data_q;
    end
    if (access_done & ~copy_write_q) begin
      read_hold_q <= access_read_data;
    end
  end

  assign access_start = start_q;
  assign access_write = copy_write_q;
  assign access_address = copy_address_q;
  assign access_write_data = copy_write_data_q;

  // CHECKS
  always_ff @(posedge clk_always) begin
    if (!core_reset) begin
      assert (!(access_done && !running_q));
      assert (!(acknowledge_q && running_q && !copy_write_q));
    end
  end

  // read_hold_q holds at the copying edge and at the edge after it, when the
  // request has fallen.
  always_ff @(posedge clk_reg_port) begin
    if (!reg_reset) begin
      assert (!(end_access || $past(end_access)) || read_hold_q == $past(read_hold_q));
    end
  end

endmodule
