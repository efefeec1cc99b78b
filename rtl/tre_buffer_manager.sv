// ============================================================================
// tre_buffer_manager.sv
// Symbol buffer pool and clip list ownership
// ============================================================================

module tre_buffer_manager
  import tre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Ingress
  output logic                      load_available,
  output logic [PORTS-1:0]          port_busy,
  output logic                      pool_empty,
  input  logic                      load_start,
  input  logic [1:0]                load_port,
  input  logic                      load_mem_enable,
  input  logic [8:0]                load_address,
  input  logic [31:0]               load_write_data,
  input  logic                      load_complete,
  input  logic                      load_abort,
  input  logic [6:0]                load_clip_count,
  input  logic [39:0]               load_energy,
  input  logic                      clip_request,
  output logic                      clip_grant,
  input  logic [5:0]                clip_address,
  input  logic [31:0]               clip_write_data,

  // Work side jobs
  output logic                      job_valid,
  input  logic                      job_ready,
  output logic [1:0]                job_port,
  output logic                      job_bank,
  output logic [6:0]                job_clip_count,
  output logic [39:0]               job_energy,
  input  logic                      job_done,
  output logic [1:0]                config_port,

  // Work buffer port
  input  logic                      work_mem_enable,
  input  logic                      work_write_enable,
  input  logic [8:0]                work_address,
  input  logic [31:0]               work_write_data,
  output logic [31:0]               work_read_data,

  // Work clip list port
  input  logic                      work_clip_mem_enable,
  input  logic                      work_clip_write_enable,
  input  logic [5:0]                work_clip_address,
  input  logic [31:0]               work_clip_write_data,
  output logic [31:0]               work_clip_read_data,

  // Egress
  output logic                      drain_available,
  output logic [1:0]                drain_port,
  input  logic                      drain_start,
  input  logic                      drain_mem_enable,
  input  logic [8:0]                drain_address,
  output logic [31:0]               drain_read_data,
  input  logic                      drain_done,

  // Memory BIST
  input  logic                      bist_enable,
  input  logic                      bist_mem_enable,
  input  logic                      bist_write_enable,
  input  logic [8:0]                bist_address,
  input  logic                      bist_data,
  input  logic                      bist_compare,
  input  logic                      bist_expect,
  input  logic                      bist_clear,
  output logic [SYMBOL_BUFFERS-1:0] bist_fail_buffer,
  output logic                      bist_fail_clip
);

  localparam int BUFFERS = SYMBOL_BUFFERS;

  typedef enum logic [2:0] {
    FREE,
    LOADING,
    LOADED,
    WORKING,
    DONE,
    DRAINING
  } buffer_state_t;

  buffer_state_t      state      [BUFFERS];
  buffer_state_t      state_next [BUFFERS];
  logic [1:0]         tag        [BUFFERS];
  logic               bank       [BUFFERS];

  logic [1:0]         order       [BUFFERS];
  logic [1:0]         order_next  [BUFFERS];
  logic [1:0]         order_count;
  logic [1:0]         order_count_next;

  logic [6:0]         bank_clip_count [2];
  logic [39:0]        bank_energy     [2];

  logic [BUFFERS-1:0] is_free;
  logic [BUFFERS-1:0] is_loading;
  logic [BUFFERS-1:0] is_loaded;
  logic [BUFFERS-1:0] is_working;
  logic [BUFFERS-1:0] is_done;
  logic [BUFFERS-1:0] is_draining;
  logic [BUFFERS-1:0] holds_symbol;
  logic [BUFFERS-1:0] first_free;
  logic [BUFFERS-1:0] oldest_loaded;
  logic [BUFFERS-1:0] oldest_done;
  logic [BUFFERS-1:0] job_buffer;

  logic [1:0]         first_free_index;
  logic [1:0]         bank_busy;
  logic               free_bank;
  logic               loading_bank;
  logic               working_bank;
  logic               job_take;
  logic [1:0]         working_tag;
  logic [1:0]         loaded_tag;
  logic               loaded_bank;

  logic               buffer_mem_enable   [BUFFERS];
  logic               buffer_write_enable [BUFFERS];
  logic [8:0]         buffer_address      [BUFFERS];
  logic [31:0]        buffer_write_data   [BUFFERS];
  logic [31:0]        buffer_read_data    [BUFFERS];

  logic               clip_mem_enable;
  logic               clip_write_enable;
  logic [5:0]         clip_macro_address;
  logic [63:0]        clip_macro_write_data;
  logic [63:0]        clip_write_mask;
  logic [63:0]        clip_read_data;
  logic               clip_bank;

  // --------------------------------------------------------------------------
  // Pool status
  // --------------------------------------------------------------------------

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      is_free[buffer]      = (state[buffer] == FREE);
      is_loading[buffer]   = (state[buffer] == LOADING);
      is_loaded[buffer]    = (state[buffer] == LOADED);
      is_working[buffer]   = (state[buffer] == WORKING);
      is_done[buffer]      = (state[buffer] == DONE);
      is_draining[buffer]  = (state[buffer] == DRAINING);
      holds_symbol[buffer] = is_loading[buffer] | is_loaded[buffer] | is_working[buffer];
    end
  end

  // Lowest free buffer
  always_comb begin
    first_free       = '0;
    first_free_index = '0;

    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      if (is_free[buffer]) begin
        first_free         = '0;
        first_free[buffer] = 1'b1;
        first_free_index   = 2'(buffer);
      end
    end
  end

  // Oldest loaded and oldest done, by arrival
  always_comb begin
    oldest_loaded = '0;
    oldest_done   = '0;

    for (int position = BUFFERS - 1; position >= 0; position--) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (2'(position) < order_count && order[position] == 2'(buffer)) begin
          if (is_loaded[buffer]) begin
            oldest_loaded         = '0;
            oldest_loaded[buffer] = 1'b1;
          end
          if (is_done[buffer]) begin
            oldest_done         = '0;
            oldest_done[buffer] = 1'b1;
          end
        end
      end
    end
  end

  // A bank is busy from the first beat of its symbol until the work is done
  always_comb begin
    bank_busy = '0;
    port_busy = '0;

    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (holds_symbol[buffer]) begin
        bank_busy[bank[buffer]] = 1'b1;
        port_busy[tag[buffer]]  = 1'b1;
      end
    end
  end

  assign free_bank       = bank_busy[0];
  assign load_available  = (|is_free) && !(&bank_busy) && !(|is_loading);
  assign pool_empty      = &is_free;
  assign drain_available = (|is_done) && !(|is_draining);

  // Tags and banks of the selected buffers
  always_comb begin
    working_tag = '0;
    loaded_tag  = '0;
    loaded_bank = 1'b0;
    drain_port  = '0;

    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      working_tag = working_tag | (is_working[buffer]    ? tag[buffer] : 2'd0);
      loaded_tag  = loaded_tag  | (oldest_loaded[buffer] ? tag[buffer] : 2'd0);
      loaded_bank = loaded_bank | (oldest_loaded[buffer] & bank[buffer]);
      drain_port  = drain_port  | (oldest_done[buffer]   ? tag[buffer] : 2'd0);
    end
  end

  // The configuration follows the working symbol, or the one about to start
  assign config_port = (|is_working) ? working_tag : loaded_tag;

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------

  assign job_take = job_valid && job_ready;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      state_next[buffer] = state[buffer];

      if (load_start && first_free[buffer])
        state_next[buffer] = LOADING;

      if (load_complete && is_loading[buffer])
        state_next[buffer] = LOADED;

      if (load_abort && is_loading[buffer])
        state_next[buffer] = FREE;

      if (job_take && job_buffer[buffer])
        state_next[buffer] = WORKING;

      if (job_done && is_working[buffer])
        state_next[buffer] = DONE;

      if (drain_start && oldest_done[buffer])
        state_next[buffer] = DRAINING;

      if (drain_done && is_draining[buffer])
        state_next[buffer] = FREE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        state[buffer] <= FREE;
        tag[buffer]   <= '0;
        bank[buffer]  <= 1'b0;
      end
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        state[buffer] <= state_next[buffer];

        if (load_start && first_free[buffer]) begin
          tag[buffer]  <= load_port;
          bank[buffer] <= free_bank;
        end
      end
    end
  end

  // The banks of the loading and working symbols get registers of their own,
  // to keep the state decode out of the clip-list mask and read mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading_bank <= 1'b0;
      working_bank <= 1'b0;
    end else begin
      if (load_start)
        loading_bank <= free_bank;

      if (job_take)
        working_bank <= job_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------

  // Symbols pass every state in arrival order, so the draining buffer is
  // always the head and an aborted load is always the tail.
  always_comb begin
    for (int position = 0; position < BUFFERS; position++)
      order_next[position] = order[position];
    order_count_next = order_count;

    if (drain_done && (|is_draining)) begin
      for (int position = 0; position < BUFFERS - 1; position++)
        order_next[position] = order[position + 1];
      order_count_next = order_count_next - 2'd1;
    end

    if (load_abort && (|is_loading))
      order_count_next = order_count_next - 2'd1;

    if (load_start) begin
      for (int position = 0; position < BUFFERS; position++) begin
        if (2'(position) == order_count_next)
          order_next[position] = first_free_index;
      end
      order_count_next = order_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < BUFFERS; position++)
        order[position] <= '0;
      order_count <= '0;
    end else begin
      for (int position = 0; position < BUFFERS; position++)
        order[position] <= order_next[position];
      order_count <= order_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Clip list banks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_clip_count[0] <= '0;
      bank_clip_count[1] <= '0;
      bank_energy[0]     <= '0;
      bank_energy[1]     <= '0;
    end else if (load_complete && (|is_loading)) begin
      bank_clip_count[loading_bank] <= load_clip_count;
      bank_energy[loading_bank]     <= load_energy;
    end
  end

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  // Valid rises one cycle after the configuration select moves to the new
  // symbol, so the registered configuration is already in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid      <= 1'b0;
      job_buffer     <= '0;
      job_port       <= '0;
      job_bank       <= 1'b0;
      job_clip_count <= '0;
      job_energy     <= '0;
    end else begin
      job_valid      <= (|is_loaded) && !(|is_working) && !job_take;
      job_buffer     <= oldest_loaded;
      job_port       <= loaded_tag;
      job_bank       <= loaded_bank;
      job_clip_count <= bank_clip_count[loaded_bank];
      job_energy     <= bank_energy[loaded_bank];
    end
  end

  // --------------------------------------------------------------------------
  // Symbol buffers
  // --------------------------------------------------------------------------

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : symbol_buffer

    assign buffer_mem_enable[buffer]   = (is_loading[buffer]  & load_mem_enable)
                                       | (is_working[buffer]  & work_mem_enable)
                                       | (is_draining[buffer] & drain_mem_enable);

    assign buffer_write_enable[buffer] = is_loading[buffer] | (is_working[buffer] & work_write_enable);

    assign buffer_address[buffer]      = is_loading[buffer] ? load_address
                                       : is_working[buffer] ? work_address
                                       : drain_address;

    assign buffer_write_data[buffer]   = is_loading[buffer] ? load_write_data : work_write_data;

    tre_sram_512x32 sram (
      .clk               (clk),
      .rst_n             (rst_n),
      .mem_enable        (buffer_mem_enable[buffer]),
      .write_enable      (buffer_write_enable[buffer]),
      .address           (buffer_address[buffer]),
      .write_data        (buffer_write_data[buffer]),
      .read_data         (buffer_read_data[buffer]),
      .bist_enable       (bist_enable),
      .bist_mem_enable   (bist_mem_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_data         (bist_data),
      .bist_compare      (bist_compare),
      .bist_expect       (bist_expect),
      .bist_clear        (bist_clear),
      .bist_fail         (bist_fail_buffer[buffer])
    );

  end

  // Pool read mux, after the wrapper registers
  always_comb begin
    work_read_data  = '0;
    drain_read_data = '0;

    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      work_read_data  = work_read_data  | (is_working[buffer]  ? buffer_read_data[buffer] : 32'd0);
      drain_read_data = drain_read_data | (is_draining[buffer] ? buffer_read_data[buffer] : 32'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Clip list
  // --------------------------------------------------------------------------

  // The work side has the port whenever it asks, the ingress FIFO otherwise
  assign clip_grant = !work_clip_mem_enable && (|is_loading);

  assign clip_mem_enable       = work_clip_mem_enable | (clip_request & clip_grant);
  assign clip_write_enable     = work_clip_mem_enable ? work_clip_write_enable : 1'b1;
  assign clip_macro_address    = work_clip_mem_enable ? work_clip_address : clip_address;
  assign clip_macro_write_data = work_clip_mem_enable ? {2{work_clip_write_data}} : {2{clip_write_data}};
  assign clip_bank             = work_clip_mem_enable ? working_bank : loading_bank;
  assign clip_write_mask       = clip_bank ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  tre_sram_64x64 clip_list (
    .clk               (clk),
    .rst_n             (rst_n),
    .mem_enable        (clip_mem_enable),
    .write_enable      (clip_write_enable),
    .address           (clip_macro_address),
    .write_data        (clip_macro_write_data),
    .write_mask        (clip_write_mask),
    .read_data         (clip_read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail_clip)
  );

  assign work_clip_read_data = working_bank ? clip_read_data[63:32] : clip_read_data[31:0];

endmodule
