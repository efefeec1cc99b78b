// =============================================================================
// listowel_tre_bounds_fault_tb.sv    Bad indexes for the bound range checks
// =============================================================================

// +fault=pointer forces the egress FIFO's read pointer to 5, +fault=lane
// sends lane index 6 into a six-lane update unit, and +fault=none changes
// nothing, so that run must end without an error.

module listowel_tre_bounds_fault_tb;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  string       fault;

  logic        collect_valid = 1'b0;
  logic [2:0]  collect_lane  = 3'd0;

  always #5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Egress streamer, idle
  // ---------------------------------------------------------------------------
  tre_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .drain_available  (1'b0),
    .drain_port       (2'd0),
    .drain_start      (),
    .drain_mem_enable (),
    .drain_address    (),
    .drain_read_data  (32'd0),
    .drain_done       (),
    .out_valid        (),
    .out_ready        (1'b1),
    .out_data         (),
    .out_port         (),
    .out_last         ()
  );

  // ---------------------------------------------------------------------------
  // Update unit at six lanes
  // ---------------------------------------------------------------------------
  tre_update #(
    .LANES (6)
  ) u_update (
    .clk                  (clk),
    .rst_n                (rst_n),
    .job_start            (1'b0),
    .job_energy           (40'd0),
    .correction_start     (1'b0),
    .correction_done      (),
    .clip_count           (),
    .cfg_threshold        (15'd0),
    .cfg_step_initial     (16'd0),
    .cfg_step_minimum     (16'd0),
    .cfg_recip            (17'd0),
    .collect_valid        (collect_valid),
    .collect_lane         (collect_lane),
    .collect_b            (1'b0),
    .collect_tone         (4'd0),
    .collect_correction   (1'b0),
    .collect_sample       (10'd0),
    .collect_last         (1'b0),
    .lane_result          ('0),
    .coefficient_write    (),
    .coefficient_tone     (),
    .coefficient_select_b (),
    .coefficient_value    (),
    .work_mem_enable      (),
    .work_write_enable    (),
    .work_address         (),
    .work_write_data      (),
    .work_read_data       (32'd0),
    .clip_write_enable    (),
    .clip_write_address   (),
    .clip_write_data      ()
  );

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // A lane of 5 is the last legal one and must pass.
    @(negedge clk);
    collect_valid = 1'b1;
    collect_lane  = 3'd5;
    @(negedge clk);
    collect_valid = 1'b0;
    repeat (4) @(posedge clk);

    $display("BOUNDS fault %s", fault);
    case (fault)
      "pointer": begin
        @(negedge clk);
        force u_egress.fifo_read_pointer = 3'd5;
        @(negedge clk);
        release u_egress.fifo_read_pointer;
        force u_egress.fifo_read_pointer = 3'd0;
        @(negedge clk);
        release u_egress.fifo_read_pointer;
      end
      "lane": begin
        @(negedge clk);
        collect_valid = 1'b1;
        collect_lane  = 3'd6;
        @(negedge clk);
        collect_valid = 1'b0;
        collect_lane  = 3'd0;
      end
      "none": ;
      default: $fatal(1, "unknown +fault=%s", fault);
    endcase

    repeat (6) @(posedge clk);
    $display("BOUNDS end of run");
    $finish;
  end

endmodule
