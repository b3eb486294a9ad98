// Core register file, ring command execution and table fill.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ring crossing
  input  logic [1:0]  cmd_op,
  input  logic [13:0] cmd_addr,
  input  logic [31:0] cmd_data,
  input  logic        cmd_toggle,
  input  logic        ring_ready,
  output logic [1:0]  rsp_status,
  output logic [31:0] rsp_data,
  output logic        rsp_toggle,

  // table port
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [11:0] tbl_entry,
  output logic [15:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [15:0] tbl_rdata,

  // control and status
  output logic [15:0] stream_enable,
  output logic        stats_clear,
  input  logic [31:0] frame_cycles,
  input  logic [31:0] hop_cycles,
  input  logic [31:0] frame_total,
  input  logic        core_ready,
  input  logic        tdm_ready,
  input  logic        sync_error,
  input  logic        overrun,
  output logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [8:0]  bist_fail,
  output logic        irq_level
);

  localparam logic [1:0]  OP_NONE = 2'd0;
  localparam logic [1:0]  OP_WRITE = 2'd1;
  localparam logic [1:0]  OP_READ = 2'd2;
  localparam logic [1:0]  OP_FILL = 2'd3;
  localparam logic [1:0]  STATUS_OK = 2'd0;
  localparam logic [1:0]  STATUS_ERROR = 2'd2;
  localparam logic [13:0] ADDR_STREAM_ENABLE = 14'h2002;
  localparam logic [13:0] ADDR_STATUS = 14'h2003;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h2004;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h2005;
  localparam logic [13:0] ADDR_FRAME_CYCLES = 14'h2006;
  localparam logic [13:0] ADDR_HOP_CYCLES = 14'h2007;
  localparam logic [13:0] ADDR_FILL_COUNT = 14'h2008;
  localparam logic [13:0] ADDR_SYNC_ERRORS = 14'h2009;
  localparam logic [13:0] ADDR_BIST_CONTROL = 14'h200A;
  localparam logic [13:0] ADDR_BIST_RESULT = 14'h200B;
  localparam logic [13:0] ADDR_FRAME_COUNT = 14'h200C;

  // COMMAND TOGGLE
  // The toggle runs two flops behind ring_ready_sync. While the ring is not
  // ready, and until the chain has refilled after our own reset, the seen
  // register follows the toggle so that no old command is replayed.
  logic       ring_ready_sync;
  logic       cmd_toggle_sync;
  logic [1:0] cmd_toggle_delay;
  logic       cmd_toggle_late;
  logic       cmd_seen;
  logic       cmd_event;
  logic [2:0] settle_count;
  logic       settled;
  logic       idle;

  sync2 ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_ready),
    .q     (ring_ready_sync)
  );

  sync2 toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_toggle),
    .q     (cmd_toggle_sync)
  );

  logic tdm_ready_sync;

  sync2 tdm_ready_level_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tdm_ready),
    .q     (tdm_ready_sync)
  );

  assign cmd_toggle_late = cmd_toggle_delay[1];
  assign settled = &settle_count;
  assign cmd_event = settled && ring_ready_sync && idle && (cmd_toggle_late != cmd_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_toggle_delay <= 2'b00;
      cmd_seen <= 1'b0;
      settle_count <= 3'd0;
    end else begin
      cmd_toggle_delay <= {cmd_toggle_delay[0], cmd_toggle_sync};
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      if (!settled || !ring_ready_sync || cmd_event) begin
        cmd_seen <= cmd_toggle_late;
      end
    end
  end

  // COMMAND REGISTERS
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE
  } state_t;

  state_t      state;
  logic [1:0]  op;
  logic [13:0] address;
  logic [31:0] data;
  logic        table_address;
  logic        table_blocked;
  logic        bist_waiting;       // start written, BIST select not yet up
  logic        bist_busy;

  assign idle = (state == IDLE);
  assign table_address = (address[13:12] == 2'b00);
  assign bist_busy = bist_waiting || bist_active;
  assign table_blocked = bist_busy;

  // REGISTER READ
  logic [15:0] sync_errors;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [8:0]  fill_count;
  logic [31:0] read_value;
  logic        read_valid;
  logic        write_valid;

  always_comb begin
    read_value = 32'd0;
    read_valid = 1'b1;
    write_valid = 1'b1;
    case (address)
      ADDR_STREAM_ENABLE: read_value = {16'd0, stream_enable};
      ADDR_STATUS: begin
        read_value = {27'd0, tdm_ready_sync, bist_pass, bist_done, bist_busy, core_ready};
        write_valid = 1'b0;
      end
      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      ADDR_FRAME_CYCLES: read_value = frame_cycles;
      ADDR_HOP_CYCLES: read_value = hop_cycles;
      ADDR_FILL_COUNT: read_value = {23'd0, fill_count};
      ADDR_SYNC_ERRORS: read_value = {16'd0, sync_errors};
      ADDR_BIST_CONTROL: read_value = 32'd0;
      ADDR_BIST_RESULT: begin
        read_value = {14'd0, bist_pass, bist_done, 7'd0, bist_fail};
        write_valid = 1'b0;
      end
      ADDR_FRAME_COUNT: begin
        read_value = frame_total;
        write_valid = 1'b0;
      end
      default: begin
        read_valid = 1'b0;
        write_valid = 1'b0;
      end
    endcase
  end

  // REGISTER WRITE
  logic register_write;
  logic start_request;

  assign register_write = (state == EXECUTE) && !table_address && (op == OP_WRITE) && write_valid;
  assign start_request = register_write && (address == ADDR_BIST_CONTROL) && data[0] && !bist_busy;

  logic bist_done_previous;
  logic bist_done_rise;

  assign bist_done_rise = bist_done && !bist_done_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 16'd0;
      irq_enable <= 3'd0;
      irq_status <= 3'd0;
      fill_count <= 9'd256;
      sync_errors <= 16'd0;
      stats_clear <= 1'b0;
      bist_start <= 1'b0;
      bist_waiting <= 1'b0;
      bist_done_previous <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      stats_clear <= register_write && ((address == ADDR_FRAME_CYCLES) || (address == ADDR_HOP_CYCLES));
      bist_start <= start_request;
      bist_done_previous <= bist_done;

      if (start_request) begin
        stream_enable <= 16'd0;
      end else if (register_write && address == ADDR_STREAM_ENABLE) begin
        stream_enable <= data[15:0];
      end

      if (register_write && address == ADDR_IRQ_ENABLE) begin
        irq_enable <= data[2:0];
      end

      if (register_write && address == ADDR_FILL_COUNT) begin
        if (data[8:0] == 9'd0 || data[8:0] > 9'd256) begin
          fill_count <= 9'd256;
        end else begin
          fill_count <= data[8:0];
        end
      end

      // status bits: a new event wins over a clear in the same cycle
      if (register_write && address == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~data[2:0]) | {overrun, bist_done_rise, sync_error};
      end else begin
        irq_status <= irq_status | {overrun, bist_done_rise, sync_error};
      end
      irq_level <= |(irq_status & irq_enable);

      if (register_write && address == ADDR_SYNC_ERRORS) begin
        sync_errors <= {15'd0, sync_error};
      end else if (sync_error && sync_errors != 16'hFFFF) begin
        sync_errors <= sync_errors + 16'd1;
      end

      if (start_request) begin
        bist_waiting <= 1'b1;
      end else if (bist_active) begin
        bist_waiting <= 1'b0;
      end
    end
  end

  // EXECUTION
  // Back-to-back table requests: tbl_req stays high after tbl_ack when a fill
  // continues, and the new entry and data count as the next request.
  logic        [8:0]  fill_left;
  logic signed [24:0] fill_value;
  logic signed [24:0] fill_step;
  logic               fill_last;
  logic        [15:0] fill_word;

  assign fill_step = {{9{data[15]}}, data[15:0]};
  assign fill_last = (fill_left == 9'd1) || (tbl_entry[7:0] == 8'hFF);

  always_comb begin
    if (fill_value < 0) begin
      fill_word = 16'd0;
    end else if (fill_value > 25'sd65535) begin
      fill_word = 16'hFFFF;
    end else begin
      fill_word = fill_value[15:0];
    end
  end

  assign tbl_wdata = (op == OP_FILL) ? fill_word : data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      op <= OP_NONE;
      address <= 14'd0;
      data <= 32'd0;
      fill_left <= 9'd0;
      fill_value <= 25'sd0;
      tbl_req <= 1'b0;
      tbl_write <= 1'b0;
      tbl_entry <= 12'd0;
      rsp_status <= STATUS_OK;
      rsp_data <= 32'd0;
      rsp_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_event) begin
            op <= cmd_op;
            address <= cmd_addr;
            data <= cmd_data;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (op == OP_NONE) begin
            rsp_status <= STATUS_OK;
            rsp_data <= 32'd0;
            rsp_toggle <= ~rsp_toggle;
            state <= IDLE;
          end else if (table_address && !table_blocked) begin
            tbl_req <= 1'b1;
            tbl_write <= (op != OP_READ);
            tbl_entry <= address[11:0];
            fill_left <= fill_count;
            fill_value <= {9'd0, data[31:16]};
            state <= TABLE;
          end else if (!table_address && op == OP_READ && read_valid) begin
            rsp_status <= STATUS_OK;
            rsp_data <= read_value;
            rsp_toggle <= ~rsp_toggle;
            state <= IDLE;
          end else if (register_write) begin
            rsp_status <= STATUS_OK;
            rsp_data <= data;
            rsp_toggle <= ~rsp_toggle;
            state <= IDLE;
          end else begin
            rsp_status <= STATUS_ERROR;
            rsp_data <= data;
            rsp_toggle <= ~rsp_toggle;
            state <= IDLE;
          end
        end

        TABLE: begin
          if (tbl_ack) begin
            if (op == OP_FILL && !fill_last) begin
              tbl_entry[7:0] <= tbl_entry[7:0] + 8'd1;
              fill_left <= fill_left - 9'd1;
              fill_value <= fill_value + fill_step;
            end else begin
              tbl_req <= 1'b0;
              rsp_status <= STATUS_OK;
              rsp_data <= (op == OP_READ) ? {16'd0, tbl_rdata} : data;
              rsp_toggle <= ~rsp_toggle;
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
