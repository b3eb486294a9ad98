// Register ring stage, local registers and the ring side of the command crossing.
module ring_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_frame,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        irq_pin,
  output logic        bist_pass_pin,
  output logic        core_soft_reset,
  output logic        tdm_soft_reset,
  output logic        ring_ready,
  output logic [1:0]  cmd_op,
  output logic [13:0] cmd_addr,
  output logic [31:0] cmd_data,
  output logic        cmd_toggle,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_data,
  input  logic        rsp_toggle,
  input  logic        core_ready,
  input  logic        irq_level,
  input  logic        bist_pass_level
);

  localparam logic [1:0]  OP_NONE = 2'd0;
  localparam logic [1:0]  OP_WRITE = 2'd1;
  localparam logic [1:0]  OP_READ = 2'd2;
  localparam logic [1:0]  STATUS_OK = 2'd0;
  localparam logic [1:0]  STATUS_NOT_READY = 2'd1;
  localparam logic [1:0]  STATUS_ERROR = 2'd2;
  localparam logic [1:0]  STATUS_BUSY = 2'd3;
  localparam logic [13:0] ADDR_ID = 14'h2000;
  localparam logic [13:0] ADDR_CONTROL = 14'h2001;
  localparam logic [31:0] ID_VALUE = 32'h4C4E4643;

  // CORE LEVELS
  logic core_ready_sync;
  logic irq_sync;
  logic bist_pass_sync;

  sync2 #(.WIDTH(3)) level_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_ready, irq_level, bist_pass_level}),
    .q     ({core_ready_sync, irq_sync, bist_pass_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pin <= 1'b0;
      bist_pass_pin <= 1'b0;
    end else begin
      irq_pin <= irq_sync;
      bist_pass_pin <= bist_pass_sync;
    end
  end

  // RESPONSE TOGGLE
  // The toggle runs two flops behind core_ready_sync, so a core reset drops
  // the ready level here before the cleared toggle arrives.
  logic       rsp_toggle_sync;
  logic [1:0] rsp_toggle_delay;
  logic       rsp_toggle_late;
  logic       rsp_seen;
  logic       rsp_event;
  logic [2:0] settle_count;
  logic       settled;

  sync2 toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rsp_toggle),
    .q     (rsp_toggle_sync)
  );

  assign rsp_toggle_late = rsp_toggle_delay[1];
  assign settled = &settle_count;
  assign rsp_event = settled && core_ready_sync && (rsp_toggle_late != rsp_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle_delay <= 2'b00;
      rsp_seen <= 1'b0;
      settle_count <= 3'd0;
      ring_ready <= 1'b0;
    end else begin
      rsp_toggle_delay <= {rsp_toggle_delay[0], rsp_toggle_sync};
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      ring_ready <= settled;
      if (!settled || !core_ready_sync || rsp_event) begin
        rsp_seen <= rsp_toggle_late;
      end
    end
  end

  // COMMAND DECODE
  logic [47:0] stage;
  logic [1:0]  command_op;
  logic [13:0] command_addr;
  logic [31:0] command_data;
  logic        command_local;
  logic        command_to_core;
  logic        in_flight;          // sent to the core, response not back
  logic        awaiting;           // pending answer still waits for that response
  logic        core_free;
  logic        send;
  logic [1:0]  control;

  assign command_op = stage[47:46];
  assign command_addr = stage[45:32];
  assign command_data = stage[31:0];
  assign command_local = (command_addr == ADDR_ID) || (command_addr == ADDR_CONTROL);
  assign command_to_core = (command_op != OP_NONE) && !command_local;
  assign core_free = settled && core_ready_sync && (!in_flight || rsp_event);
  assign send = ring_frame && command_to_core && core_free;

  // ANSWERS
  // A core command is first answered BUSY. The answer is replaced by the core's
  // response if it returns before the next frame edge. A late response is
  // dropped when it arrives, and the command has still completed. A core
  // command that arrives while the previous one still runs is not sent and is
  // answered NOT_READY.
  logic [47:0] answer;
  logic [47:0] answer_now;
  logic [47:0] new_answer;

  always_comb begin
    answer_now = answer;
    if (awaiting && rsp_event) begin
      answer_now = {rsp_status, cmd_addr, rsp_data};
    end else if (awaiting && !core_ready_sync) begin
      answer_now[47:46] = STATUS_NOT_READY;
    end
  end

  always_comb begin
    if (command_op == OP_NONE) begin
      new_answer = 48'd0;
    end else if (command_addr == ADDR_ID) begin
      if (command_op == OP_READ) begin
        new_answer = {STATUS_OK, command_addr, ID_VALUE};
      end else begin
        new_answer = {STATUS_ERROR, command_addr, command_data};
      end
    end else if (command_addr == ADDR_CONTROL) begin
      if (command_op == OP_READ) begin
        new_answer = {STATUS_OK, command_addr, 30'd0, control};
      end else if (command_op == OP_WRITE) begin
        new_answer = {STATUS_OK, command_addr, command_data};
      end else begin
        new_answer = {STATUS_ERROR, command_addr, command_data};
      end
    end else if (core_free) begin
      new_answer = {STATUS_BUSY, command_addr, command_data};
    end else begin
      new_answer = {STATUS_NOT_READY, command_addr, command_data};
    end
  end

  // STAGE AND COMMAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 48'd0;
      answer <= 48'd0;
      awaiting <= 1'b0;
      in_flight <= 1'b0;
      control <= 2'b00;
      cmd_op <= OP_NONE;
      cmd_addr <= 14'd0;
      cmd_data <= 32'd0;
      cmd_toggle <= 1'b0;
    end else begin
      if (ring_frame) begin
        stage <= answer_now;
        answer <= new_answer;
        awaiting <= send;
      end else begin
        stage <= {stage[46:0], ring_din};
        answer <= answer_now;
        if (rsp_event || !core_ready_sync) begin
          awaiting <= 1'b0;
        end
      end

      if (send) begin
        in_flight <= 1'b1;
      end else if (rsp_event || !core_ready_sync) begin
        in_flight <= 1'b0;
      end

      if (send) begin
        cmd_op <= command_op;
        cmd_addr <= command_addr;
        cmd_data <= command_data;
        cmd_toggle <= ~cmd_toggle;
      end

      if (ring_frame && command_op == OP_WRITE && command_addr == ADDR_CONTROL) begin
        control <= command_data[1:0];
      end
    end
  end

  assign ring_dout = stage[47];
  assign core_soft_reset = control[0];
  assign tdm_soft_reset = control[1];

endmodule
