// ============================================================================
// tre_egress.sv
// Output streamer for finished symbols
// ============================================================================

module tre_egress
  import tre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Drain buffer
  input  logic        drain_available,
  input  logic [1:0]  drain_port,
  output logic        drain_start,
  output logic        drain_mem_enable,
  output logic [8:0]  drain_address,
  input  logic [31:0] drain_read_data,
  output logic        drain_done,

  // Output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [1:0]  out_port,
  output logic        out_last
);

  // Three reads are in flight between the address register and the FIFO.
  // Five entries keep one beat a cycle going without out_ready in the issue
  // decision.
  localparam int FIFO_DEPTH = 5;
  localparam int BEAT_WIDTH = 35;

  logic                  active;
  logic                  start;
  logic                  issue;
  logic                  issued_all;
  logic [8:0]            read_address;
  logic                  command_last;
  logic [1:0]            read_pending;
  logic [1:0]            read_pending_last;
  logic [1:0]            symbol_port;

  logic [BEAT_WIDTH-1:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]            fifo_write_pointer;
  logic [2:0]            fifo_read_pointer;
  logic [2:0]            fifo_count;
  logic [3:0]            promised;
  logic                  fifo_push;
  logic                  fifo_pop;

  logic                  datapath_enable;
  logic                  datapath_clock;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  assign start     = !active && drain_available;
  assign fifo_push = read_pending[1];
  assign fifo_pop  = (fifo_count != 3'd0) && (!out_valid || out_ready);

  // Every read issued or in flight has a FIFO entry waiting for it
  assign promised = {1'b0, fifo_count} + {3'd0, drain_mem_enable}
                  + {3'd0, read_pending[0]} + {3'd0, read_pending[1]};
  assign issue    = active && !issued_all && (promised < 4'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active            <= 1'b0;
      issued_all        <= 1'b0;
      read_address      <= '0;
      drain_start       <= 1'b0;
      drain_mem_enable  <= 1'b0;
      drain_address     <= '0;
      command_last      <= 1'b0;
      read_pending      <= '0;
      read_pending_last <= '0;
      drain_done        <= 1'b0;
    end else begin
      drain_start      <= start;
      drain_mem_enable <= issue;
      command_last     <= issue && (read_address == 9'd511);
      drain_done       <= read_pending[1] && read_pending_last[1];

      read_pending      <= {read_pending[0], drain_mem_enable};
      read_pending_last <= {read_pending_last[0], command_last};

      if (start) begin
        active       <= 1'b1;
        issued_all   <= 1'b0;
        read_address <= '0;
      end else if (read_pending[1] && read_pending_last[1])
        active <= 1'b0;

      if (issue) begin
        drain_address <= read_address;
        read_address  <= read_address + 9'd1;
        if (read_address == 9'd511)
          issued_all <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------

  assign datapath_enable = start | fifo_push | (fifo_count != 3'd0);

  tre_clock_gate datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clock)
  );

  // --------------------------------------------------------------------------
  // Read-ahead FIFO
  // --------------------------------------------------------------------------

  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      symbol_port <= '0;
      for (int entry = 0; entry < FIFO_DEPTH; entry++)
        fifo_entry[entry] <= '0;
    end else begin
      if (start)
        symbol_port <= drain_port;

      if (fifo_push)
        fifo_entry[fifo_write_pointer] <= {read_pending_last[1], symbol_port, drain_read_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else begin
      if (fifo_push)
        fifo_write_pointer <= (fifo_write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write_pointer + 3'd1;

      if (fifo_pop)
        fifo_read_pointer <= (fifo_read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read_pointer + 3'd1;

      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_port <= '0;
      out_data <= '0;
    end else if (fifo_pop)
      {out_last, out_port, out_data} <= fifo_entry[fifo_read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= (fifo_count != 3'd0) || (out_valid && !out_ready);
  end

endmodule
