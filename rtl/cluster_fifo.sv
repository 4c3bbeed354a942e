// Cluster input FIFO with port register, bypass and a read-ahead of two or three entries.
module cluster_fifo #(parameter int SLOTS = 8, localparam int DEPTH = SLOTS < 8 ? 3 : 2) (
  input  logic         clk_port,
  input  logic         clk_fifo,
  input  logic         clk_always,
  input  logic         reset,
  input  logic         clu_valid,
  input  logic [319:0] clu_data,
  output logic         clu_ready_q,
  output logic         ra_valid,
  output logic [319:0] ra_data,
  input  logic         ra_take,
  output logic         fifo_active,
  output logic [8:0]   level,
  output logic         busy,
  output logic         taken,
  output logic         dropped
);

  localparam int ENTRIES = 256;
  localparam int READY_LIMIT = ENTRIES - 4;

  // PORT REGISTER
  logic [319:0] port_data_q;
  logic         port_valid_q;

  // WRITE STAGE AND READ ADDRESS
  logic [319:0] write_data_q;
  logic [7:0]   address_q;
  logic         chip_enable_q;
  logic         write_enable_q;
  logic [8:0]   write_pointer_q;
  logic [8:0]   read_pointer_q;
  logic         read_return_q;   // macro output valid this cycle
  logic [319:0] read_data;

  // READ-AHEAD
  logic [319:0] head_data_q;
  logic [319:0] tail_data_q;
  logic         head_valid_q;
  logic         tail_valid_q;

  // FREE COUNT
  logic [8:0]   used_q;
  logic         dropped_q;

  logic         take;
  logic         full;
  logic         stored;
  logic         read_issued;
  logic         reading;
  logic         bypass;
  logic         load_write;
  logic         issue_read;
  logic         incoming;
  logic [319:0] incoming_data;
  logic [2:0]   reserved;
  logic         read_room;
  logic [1:0]   ra_count;
  logic [1:0]   ra_count_next;
  logic [8:0]   used_next;
  logic         ready_next;

  // HANDSHAKE
  assign full = used_q[8];
  assign take = clu_valid & ~reset & ~full;

  always_ff @(posedge clk_port) begin
    port_data_q <= clu_data;
  end

  always_ff @(posedge clk_always) begin
    if (reset) begin
      port_valid_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      port_valid_q <= take;
      dropped_q <= clu_valid & full;
    end
  end

  // ROUTING DECISIONS
  assign stored = write_pointer_q != read_pointer_q;
  assign read_issued = chip_enable_q & ~write_enable_q;
  assign reading = read_issued | read_return_q;
  assign bypass = port_valid_q & ~stored & ~reading & (~tail_valid_q | ra_take);
  assign load_write = port_valid_q & ~bypass;
  assign issue_read = stored & ~port_valid_q & read_room;   // room for every read in flight

  if (DEPTH == 2) begin : g_pair_room
    assign ra_count = {1'b0, head_valid_q} + {1'b0, tail_valid_q};
    assign reserved = {1'b0, ra_count} + {2'd0, read_issued} + {2'd0, read_return_q};
    assign read_room = (reserved < 3'd2) | ((reserved == 3'd2) & ra_take);
  end

  // MACRO PORT
  always_ff @(posedge clk_fifo) begin
    if (reset) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= load_write | issue_read;
      write_enable_q <= load_write;
    end
  end

  always_ff @(posedge clk_fifo) begin
    if (load_write) begin
      address_q <= write_pointer_q[7:0];
    end else if (issue_read) begin
      address_q <= read_pointer_q[7:0];
    end
    if (port_valid_q) begin
      write_data_q <= port_data_q;
    end
  end

  always_ff @(posedge clk_always) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      read_return_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {8'd0, load_write};
      read_pointer_q <= read_pointer_q + {8'd0, issue_read};
      read_return_q <= read_issued;
    end
  end

  for (genvar K = 0; K < 5; K++) begin : g_slice
    sram_256x64 u_ram (
      .clk          (clk_fifo),
      .chip_enable  (chip_enable_q),
      .write_enable (write_enable_q),
      .address      (address_q),
      .write_data   (write_data_q[64*K+63:64*K]),
      .read_data    (read_data[64*K+63:64*K])
    );
  end

  // READ-AHEAD
  assign incoming = bypass | read_return_q;
  assign incoming_data = read_return_q ? read_data : port_data_q;
  assign ra_count_next = ra_count - {1'b0, ra_take} + {1'b0, incoming};
  if (DEPTH == 2) begin : g_pair
  always_ff @(posedge clk_always) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= ra_count_next != 2'd0;
      tail_valid_q <= ra_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk_fifo) begin
    if (ra_take & tail_valid_q) begin
      head_data_q <= tail_data_q;
    end else if (incoming & (~head_valid_q | ra_take)) begin
      head_data_q <= incoming_data;
    end
    if (incoming & head_valid_q & (tail_valid_q == ra_take)) begin
      tail_data_q <= incoming_data;
    end
  end
  end
  assign ra_valid = head_valid_q;
  assign ra_data = head_data_q;

  // FREE COUNT AND READY
  // Each handshake case compares the registered count with its own limit,
  // which leaves clu_valid (late in the cycle) with the final select only.
  always_comb begin
    used_next = used_q;
    ready_next = used_q < 9'(READY_LIMIT);
    if (take & ~incoming) begin
      used_next = used_q + 9'd1;
      ready_next = used_q < 9'(READY_LIMIT - 1);
    end else if (~take & incoming) begin
      used_next = used_q - 9'd1;
      ready_next = used_q < 9'(READY_LIMIT + 1);
    end
  end

  always_ff @(posedge clk_always) begin
    if (reset) begin
      used_q <= '0;
      clu_ready_q <= 1'b0;
    end else begin
      used_q <= used_next;
      clu_ready_q <= ready_next;
    end
  end

  // STATUS
  assign level = used_q;
  assign busy = port_valid_q | stored | reading | head_valid_q;
  assign fifo_active = busy;
  assign taken = port_valid_q;
  assign dropped = dropped_q;

  // CHECKS
  always_ff @(posedge clk_always) begin
    if (!reset) begin
      assert (used_q <= 9'(ENTRIES));
      assert (used_q == {8'd0, port_valid_q} + (write_pointer_q - read_pointer_q)
                        + {8'd0, read_issued} + {8'd0, read_return_q});
      assert (reserved <= 3'(DEPTH));
      assert (!tail_valid_q || head_valid_q);
      assert (!ra_take || head_valid_q);
      assert (!(bypass && (stored || reading)));
      assert (!(read_return_q && (ra_count == 2'(DEPTH)) && !ra_take));
      assert (!(write_enable_q && !chip_enable_q));
    end
  end

  // THIRD READ-AHEAD ENTRY
  // At six slots the lanes empty a pair of entries in 12 cycles, which hides write bursts of only 9, so a third entry
  // is kept behind the pair. The bypass still stops at two stored entries: with two clusters waiting for the lanes, a
  // cluster through the write stage and a read reaches the read-ahead in time.
  if (DEPTH == 3) begin : g_triple
    logic [319:0] back_data_q;
    logic         back_valid_q;
    logic         tail_next;
    logic         back_next;

    assign ra_count = {1'b0, head_valid_q} + {1'b0, tail_valid_q} + {1'b0, back_valid_q};
    assign reserved = {1'b0, ra_count} + {2'd0, read_issued} + {2'd0, read_return_q};
    assign read_room = (reserved < 3'd3) | ((reserved == 3'd3) & ra_take);

    // An incoming cluster takes the first free entry after the cycle's take.
    assign tail_next = incoming & (ra_take ? tail_valid_q & ~back_valid_q : head_valid_q & ~tail_valid_q);
    assign back_next = incoming & (ra_take ? back_valid_q : tail_valid_q & ~back_valid_q);

    always_ff @(posedge clk_always) begin
      if (reset) begin
        head_valid_q <= 1'b0;
        tail_valid_q <= 1'b0;
        back_valid_q <= 1'b0;
      end else begin
        head_valid_q <= ra_count_next != 2'd0;
        tail_valid_q <= ra_count_next[1];
        back_valid_q <= ra_count_next == 2'd3;
      end
    end

    always_ff @(posedge clk_fifo) begin
      if (ra_take & tail_valid_q) begin
        head_data_q <= tail_data_q;
      end else if (incoming & (~head_valid_q | ra_take)) begin
        head_data_q <= incoming_data;
      end
      if (ra_take & back_valid_q) begin
        tail_data_q <= back_data_q;
      end else if (tail_next) begin
        tail_data_q <= incoming_data;
      end
      if (back_next) begin
        back_data_q <= incoming_data;
      end
    end

    always_ff @(posedge clk_always) begin
      if (!reset) begin
        assert (!back_valid_q || tail_valid_q);
      end
    end
  end

endmodule
