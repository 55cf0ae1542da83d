// Register port: AXI4-Lite slave on clk_csr and the settings' clk_core copies
//
// The register file and its handshakes run on clk_csr. The register reset
// comes in synchronized to clk_csr, assertion as well as release, so alone
// it changes the ready signals and responses only on clk_csr edges. It
// closes the port and clears the settings, but not the handshakes: a
// transfer accepted before it completes, during the reset or after it. The
// handshakes are cleared only where the register reset and the core reset
// pins are low together, as at power-up, by a clear that asserts at once and
// is released on clk_csr edges. The clear also closes the ready signals, so
// that no transfer is taken at an edge at which it acts; they fall at once
// when it asserts, while the fabric is in reset with the block.
// Settings are copied into clk_core registers before they leave for the
// columns and ports. A read address is taken into clk_core, the word is
// selected from the clk_core status, counters and log in two clk_core
// stages, and the clk_csr read data register takes the result two clk_csr
// cycles after the address. Every value that clk_csr registers take from
// clk_core changes only on clk_core edges where clk_csr does not rise, so
// simulation and the cells agree on which value they see.
module lsc_csr
  import lsc_pkg::*;
#(
  parameter int REPORT_BITS = 332
) (
  input  logic                        clk_csr,
  input  logic                        rst_csr_n,
  input  logic                        rst_overlap_n,
  input  logic                        clk_core,
  input  logic                        rst_core_notice_n,
  input  logic                        csr_running,
  input  logic                        core_only_edge,

  // AXI4-Lite
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 s_axil_awaddr,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  input  logic [11:0]                 s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,

  // settings, clk_core
  output logic [PORTS-1:0]            cfg_port_reset,
  output logic [PORTS-1:0][CORES-1:0] cfg_core_enable,
  output logic [PORTS-1:0][4:0]       cfg_field_mask,
  output logic                        log_pop,

  // status, clk_core
  input  logic [PORTS-1:0]            sts_locked,
  input  logic [PORTS-1:0]            sts_ready,
  input  logic [PORTS-1:0][CORES-1:0] sts_out_of_step,
  input  logic [PORTS-1:0][11:0]      sts_first_error,
  input  logic [PORTS-1:0][15:0]      cnt_rec_drops,
  input  logic [PORTS-1:0][15:0]      cnt_ref_discards,
  input  logic [PORTS-1:0][15:0]      cnt_trace_drops,
  input  logic [PORTS-1:0][15:0]      cnt_mismatches,
  input  logic [PORTS-1:0][15:0]      cnt_lock_losses,
  input  logic [PORTS-1:0][31:0]      cnt_compares,
  input  logic [4:0]                  log_count,
  input  logic [15:0]                 log_lost,
  input  logic [REPORT_BITS-1:0]      log_oldest
);

  localparam int SETTING_BITS = CORES > PORTS ? CORES : PORTS;
  localparam logic [31:0] ID_VALUE = 32'h4C534301;
  localparam logic [31:0] PARAMS_VALUE = {12'(HIGH_WATER), 12'(WINDOW), 4'd0, 4'(CORES)};

  // register words, by address bits [11:2]
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_PARAMS = 6'h01;
  localparam logic [5:0] WORD_PORT_RESET = 6'h02;
  localparam logic [5:0] WORD_PORT_STATUS = 6'h03;
  localparam logic [5:0] WORD_LOG_STATUS = 6'h04;
  localparam logic [5:0] WORD_LOG_POP = 6'h05;
  localparam logic [5:0] WORD_LOG_DATA = 6'h08;
  localparam logic [3:0] WORD_CORE_ENABLE = 4'h0;
  localparam logic [3:0] WORD_FIELD_MASK = 4'h1;

  // settings, clk_csr
  logic [PORTS-1:0]            port_reset;
  logic [PORTS-1:0][CORES-1:0] core_enable;
  logic [PORTS-1:0][4:0]       field_mask;
  logic                        pop_request;

  // write channel
  logic                        aw_take;
  logic                        w_take;
  logic                        aw_held;
  logic                        w_held;
  logic                        aw_held_next;
  logic                        w_held_next;
  logic                        bvalid_next;
  logic                        port_open;
  logic                        handshake_clear;
  logic                        write_fire;
  logic [9:0]                  write_word;
  logic [SETTING_BITS-1:0]     write_data;
  logic                        write_global;
  logic                        write_port_block;
  logic [2:0]                  write_port;

  // read channel
  logic                        ar_take;
  logic                        read_issued;
  logic                        read_selected;
  logic                        rvalid_next;
  logic [9:0]                  read_word;
  logic [PORTS-1:0]            read_port_hit;
  logic [9:0]                  core_read_word;
  logic                        read_global;
  logic [31:0]                 global_value;
  logic [PORTS-1:0][31:0]      port_value;
  logic [31:0]                 global_word;
  logic [PORTS-1:0][31:0]      port_word;
  logic [31:0]                 selected_word;
  logic [31:0]                 read_value;

  // clk_core side
  logic                        settings_live;
  logic                        pop_seen;
  logic                        core_notice;
  logic                        csr_notice;

  // Readies are low from the clk_csr edge at which the synchronized register
  // reset arrives, from the last clk_csr edge before a core reset stops the
  // clock, because the notice of the core reset reaches us ahead of the
  // divider, and for as long as the handshake clear acts.
  assign port_open = rst_csr_n && csr_notice && rst_overlap_n;
  assign handshake_clear = !rst_overlap_n;
  assign s_axil_awready = port_open && !aw_held && !s_axil_bvalid;
  assign s_axil_wready = port_open && !w_held && !s_axil_bvalid;
  assign s_axil_arready = port_open && !read_issued && !read_selected && !s_axil_rvalid;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // write handshakes
  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign write_fire = aw_held && w_held;
  assign aw_held_next = !write_fire && (aw_held || aw_take);
  assign w_held_next = !write_fire && (w_held || w_take);
  assign bvalid_next = write_fire || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge clk_csr) begin
    if (handshake_clear) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (aw_take) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axil_wdata[SETTING_BITS-1:0];
    end
  end

  // write decode
  assign write_global = write_word[9:6] == 4'd0;
  assign write_port_block = write_word[9:8] == 2'd0 && write_word[7] != write_word[6];
  assign write_port = {write_word[7], write_word[5:4]};

  // settings
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      port_reset <= '0;
      core_enable <= '1;
      field_mask <= '0;
    end else if (write_fire) begin
      if (write_global && write_word[5:0] == WORD_PORT_RESET) begin
        port_reset <= write_data[PORTS-1:0];
      end
      for (int p = 0; p < PORTS; p++) begin
        if (write_port_block && write_port == 3'(p) && write_word[3:0] == WORD_CORE_ENABLE) begin
          core_enable[p] <= write_data[CORES-1:0];
        end
        if (write_port_block && write_port == 3'(p) && write_word[3:0] == WORD_FIELD_MASK) begin
          field_mask[p] <= write_data[4:0];
        end
      end
    end
  end

  // log pop, one clk_csr cycle a write, also from a write that completes
  // during the register reset
  always_ff @(posedge clk_csr) begin
    if (handshake_clear) begin
      pop_request <= 1'b0;
    end else begin
      pop_request <= write_fire && write_global && write_word[5:0] == WORD_LOG_POP;
    end
  end

  // read handshakes
  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign rvalid_next = read_selected || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge clk_csr) begin
    if (handshake_clear) begin
      read_issued <= 1'b0;
      read_selected <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_issued <= ar_take;
      read_selected <= read_issued;
      s_axil_rvalid <= rvalid_next;
    end
  end

  // The port block hit is decoded with the address, so that its copy
  // beside each port below is a plain register to register wire like the
  // word select's (placed setup -442.3 ps with the decode ahead of that
  // wire, run T22).
  always_ff @(posedge clk_csr) begin
    if (ar_take) begin
      read_word <= s_axil_araddr[11:2];
      for (int p = 0; p < PORTS; p++) begin
        read_port_hit[p] <= s_axil_araddr[11:10] == 2'd0 && s_axil_araddr[9] != s_axil_araddr[8]
          && {s_axil_araddr[9], s_axil_araddr[7:6]} == 3'(p);
      end
    end
  end

  // read address, clk_core
  always_ff @(posedge clk_core) begin
    core_read_word <= read_word;
  end

  // Each port takes its own copy of the word select and of its block hit,
  // in the same cycle as core_read_word, so that the select fans out beside
  // the port's counters rather than from the north strip (placed setup
  // -125.9 ps, run T18). The keep attribute stops synthesis merging the
  // copies.
  (* keep *) logic [PORTS-1:0][3:0] port_read_select;
  (* keep *) logic [PORTS-1:0]      port_read_hit;

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      port_read_select[p] <= read_word[3:0];
      port_read_hit[p] <= read_port_hit[p];
    end
  end

  // read decode
  assign read_global = core_read_word[9:6] == 4'd0;

  // global words
  always_comb begin
    global_value = '0;
    case (core_read_word[5:0])
      WORD_ID: global_value = ID_VALUE;
      WORD_PARAMS: global_value = PARAMS_VALUE;
      WORD_PORT_RESET: global_value[PORTS-1:0] = port_reset;
      WORD_PORT_STATUS: global_value[15:0] = {sts_ready, sts_locked};
      WORD_LOG_STATUS: global_value = {log_lost, 11'd0, log_count};
      WORD_LOG_DATA: global_value[12:0] = {log_oldest[324:320], log_oldest[328:325], 1'b0, log_oldest[331:329]};
      WORD_LOG_DATA + 6'd1: global_value = log_oldest[RECORD_BITS +: 32];
      WORD_LOG_DATA + 6'd2: global_value = log_oldest[RECORD_BITS + 32 +: 32];
      WORD_LOG_DATA + 6'd3: global_value = log_oldest[RECORD_BITS + 64 +: 32];
      WORD_LOG_DATA + 6'd4: global_value = log_oldest[RECORD_BITS + 96 +: 32];
      WORD_LOG_DATA + 6'd5: global_value = log_oldest[RECORD_BITS + 128 +: 32];
      WORD_LOG_DATA + 6'd6: global_value = log_oldest[31:0];
      WORD_LOG_DATA + 6'd7: global_value = log_oldest[63:32];
      WORD_LOG_DATA + 6'd8: global_value = log_oldest[95:64];
      WORD_LOG_DATA + 6'd9: global_value = log_oldest[127:96];
      WORD_LOG_DATA + 6'd10: global_value = log_oldest[159:128];
      default: global_value = '0;
    endcase
  end

  // port words
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_value[p] = '0;
      case (port_read_select[p])
        4'h0: port_value[p][CORES-1:0] = core_enable[p];
        4'h1: port_value[p][4:0] = field_mask[p];
        4'h2: port_value[p][CORES-1:0] = sts_out_of_step[p];
        4'h3: port_value[p][11:0] = sts_first_error[p];
        4'h4: port_value[p][15:0] = cnt_rec_drops[p];
        4'h5: port_value[p][15:0] = cnt_ref_discards[p];
        4'h6: port_value[p][15:0] = cnt_trace_drops[p];
        4'h7: port_value[p][15:0] = cnt_mismatches[p];
        4'h8: port_value[p][15:0] = cnt_lock_losses[p];
        4'h9: port_value[p] = cnt_compares[p];
        default: port_value[p] = '0;
      endcase
    end
  end

  // word stages, clk_core
  // The first stage keeps only the addressed word and clears the others, so
  // the second is a plain OR of the words, with no select lines to fan out
  // across the columns.
  always_ff @(posedge clk_core) begin
    if (read_global) begin
      global_word <= global_value;
    end else begin
      global_word <= '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_read_hit[p]) begin
        port_word[p] <= port_value[p];
      end else begin
        port_word[p] <= '0;
      end
    end
  end

  always_comb begin
    selected_word = global_word;
    for (int p = 0; p < PORTS; p++) begin
      selected_word = selected_word | port_word[p];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_only_edge) begin
      read_value <= selected_word;
    end
  end

  // read data
  always_ff @(posedge clk_csr) begin
    if (handshake_clear) begin
      s_axil_rdata <= '0;
    end else if (read_selected) begin
      s_axil_rdata <= read_value;
    end
  end

  // core reset notice for the handshakes
  always_ff @(posedge clk_core) begin
    if (core_only_edge) begin
      core_notice <= rst_core_notice_n;
    end
  end

  always_ff @(posedge clk_csr) begin
    csr_notice <= core_notice;
  end

  // The clk_core copies load only after the first clk_csr edge of the
  // divider, because the register port's settings are unknown until that edge
  // after power-up.
  always_ff @(posedge clk_core) begin
    if (!csr_running) begin
      settings_live <= 1'b0;
    end else begin
      settings_live <= 1'b1;
    end
  end

  // settings, clk_core
  always_ff @(posedge clk_core) begin
    if (!settings_live) begin
      cfg_port_reset <= '0;
      cfg_core_enable <= '1;
      cfg_field_mask <= '0;
    end else begin
      cfg_port_reset <= port_reset;
      cfg_core_enable <= core_enable;
      cfg_field_mask <= field_mask;
    end
  end

  // log pop, one clk_core cycle a write
  always_ff @(posedge clk_core) begin
    if (!settings_live) begin
      pop_seen <= 1'b1;
      log_pop <= 1'b0;
    end else begin
      pop_seen <= pop_request;
      log_pop <= pop_request && !pop_seen;
    end
  end

  // checks, once each side's reset has acted
  logic csr_checks_on;
  logic core_checks_on;

  lsc_check_enable u_csr_check_enable (
    .clk    (clk_csr),
    .rst_n  (rst_csr_n),
    .enabled(csr_checks_on)
  );

  lsc_check_enable u_core_check_enable (
    .clk    (clk_core),
    .rst_n  (settings_live),
    .enabled(core_checks_on)
  );

  // handshake and pop checks
  property response_held (logic valid, logic ready);
    @(posedge clk_csr) disable iff (!csr_checks_on || handshake_clear)
      valid && !ready |=> valid;
  endproperty

  property read_data_held;
    @(posedge clk_csr) disable iff (!csr_checks_on || handshake_clear)
      s_axil_rvalid && !s_axil_rready |=> $stable(s_axil_rdata);
  endproperty

  // Both pop checks wait for a cycle of settings_live, so that pop_seen
  // follows pop_request before they judge.
  property pop_follows_write;
    @(posedge clk_core) disable iff (!core_checks_on || !settings_live)
      $past(settings_live) && $rose(pop_request) |=> log_pop;
  endproperty

  property pop_single;
    @(posedge clk_core) disable iff (!core_checks_on || !settings_live)
      $past(settings_live) && log_pop |=> !log_pop;
  endproperty

  assert property (response_held(s_axil_bvalid, s_axil_bready));
  assert property (response_held(s_axil_rvalid, s_axil_rready));
  assert property (read_data_held);
  assert property (pop_follows_write);
  assert property (pop_single);

endmodule
