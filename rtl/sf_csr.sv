module sf_csr (
  input  logic hclk, hresetn, hsel, input logic [11:0] haddr, input logic [1:0] htrans, input logic hwrite,
  input  logic [2:0] hsize, hburst, input logic [3:0] hprot, input logic [31:0] hwdata, input logic hready,
  output logic hreadyout, hresp, output logic [31:0] hrdata,
  input  logic scan_en,
  input  logic clk, reset,
  output logic config_scrub,
  output logic inject_armed,
  output logic [1:0] inject_bank, output logic [3:0] inject_way, output logic [5:0] inject_bit0, inject_bit1, output logic inject_double,
  input  logic inject_done,
  input  logic table_ready,
  input  logic [3:0] ecc_valid,
  input  logic [3:0][3:0] ecc_corrected, ecc_uncorrectable,
  input  logic [3:0][7:0] ecc_set, input logic [3:0][3:0] ecc_way,
  input  logic [3:0][6:0] ecc_syndrome, input logic [3:0] ecc_record_uncorrectable);

  localparam logic [31:0] ID_VALUE = 32'h5346_0100;
  localparam int COUNT_WIDTH = 16;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_INJECT = 10'h003;
  localparam logic [9:0] ADDRESS_CORRECTED = 10'h004;
  localparam logic [9:0] ADDRESS_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h006;
  localparam logic [9:0] ADDRESS_LOG = 10'h007;

  typedef struct packed {
    logic       scrub;
    logic       arm;
    logic       fresh;
    logic       arm_sequence;
    logic [1:0] bank;
    logic [3:0] way;
    logic [5:0] bit0;
    logic [5:0] bit1;
    logic       double_bit;
  } configuration_t;

  typedef struct packed {
    logic       uncorrectable;
    logic [1:0] bank;
    logic [7:0] set;
    logic [3:0] way;
    logic [6:0] syndrome;
  } ecc_record_t;

  typedef struct packed {
    logic                   done;
    logic                   done_sequence;
    logic                   logged;
    ecc_record_t            record;
    logic [COUNT_WIDTH-1:0] corrected;
    logic [COUNT_WIDTH-1:0] uncorrectable;
    logic [COUNT_WIDTH-1:0] dropped;
  } ecc_report_t;

  logic bus_reset;

  assign bus_reset = !hresetn;

  // ahb-lite slave, zero wait states
  logic       transfer;
  logic       data_phase_read;
  logic       data_phase_write;
  logic [9:0] data_phase_address;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign transfer = hsel && htrans[1] && hready;

  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      data_phase_read <= 1'b0;
      data_phase_write <= 1'b0;
    end else begin
      data_phase_read <= transfer && !hwrite;
      data_phase_write <= transfer && hwrite && hsize == 3'd2 && haddr[1:0] == 2'd0;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_phase_address <= haddr[11:2];
    end
  end

  // register writes
  logic write_ctrl;
  logic write_inject;
  logic clear_corrected;
  logic clear_uncorrectable;
  logic clear_dropped;
  logic clear_log;

  assign write_ctrl = data_phase_write && data_phase_address == ADDRESS_CTRL;
  assign write_inject = data_phase_write && data_phase_address == ADDRESS_INJECT;
  assign clear_corrected = data_phase_write && data_phase_address == ADDRESS_CORRECTED;
  assign clear_uncorrectable = data_phase_write && data_phase_address == ADDRESS_UNCORRECTABLE;
  assign clear_dropped = data_phase_write && data_phase_address == ADDRESS_DROPPED;
  assign clear_log = data_phase_write && data_phase_address == ADDRESS_LOG;

  // ctrl
  logic control_clk;
  logic scrub;

  sf_clock_gate u_gate_control (
    .clk(hclk),
    .enable(bus_reset || write_ctrl),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (bus_reset) begin
      scrub <= 1'b0;
    end else if (write_ctrl) begin
      scrub <= hwdata[0];
    end
  end

  // inject
  logic        inject_clk;
  logic        arm;
  logic        arm_sequence;
  logic [1:0]  arm_bank;
  logic [3:0]  arm_way;
  logic [5:0]  arm_bit0;
  logic [5:0]  arm_bit1;
  logic        arm_double;
  logic        inject_accept;
  logic        arming;
  logic        arm_clear;
  logic        report_valid;
  ecc_report_t report;

  assign inject_accept = write_inject && !arm;
  assign arming = inject_accept && hwdata[0];
  assign arm_clear = arm && report_valid && report.done && report.done_sequence == arm_sequence;

  sf_clock_gate u_gate_inject (
    .clk(hclk),
    .enable(bus_reset || inject_accept || arm_clear),
    .test_enable(scan_en),
    .gated_clk(inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (bus_reset) begin
      arm <= 1'b0;
      arm_sequence <= 1'b0;
      arm_bank <= '0;
      arm_way <= '0;
      arm_bit0 <= '0;
      arm_bit1 <= '0;
      arm_double <= 1'b0;
    end else if (inject_accept) begin
      arm <= hwdata[0];
      arm_bank <= hwdata[2:1];
      arm_way <= hwdata[6:3];
      arm_bit0 <= hwdata[12:7];
      arm_bit1 <= hwdata[18:13];
      arm_double <= hwdata[19];
      if (arming) begin
        arm_sequence <= !arm_sequence;
      end
    end else if (arm_clear) begin
      arm <= 1'b0;
    end
  end

  // ecc counters and log
  logic        counter_clk;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] dropped_count;
  logic        log_valid;
  ecc_record_t log_record;
  logic        counter_enable;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [COUNT_WIDTH-1:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + {{(33 - COUNT_WIDTH){1'b0}}, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  assign counter_enable = bus_reset || report_valid || clear_corrected || clear_uncorrectable || clear_dropped || clear_log;

  sf_clock_gate u_gate_counter (
    .clk(hclk),
    .enable(counter_enable),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // a count arriving with the clearing write is added after the clear
  always_ff @(posedge counter_clk) begin
    if (bus_reset) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      dropped_count <= '0;
      log_valid <= 1'b0;
      log_record <= '0;
    end else begin
      corrected_count <= saturating_add(clear_corrected ? '0 : corrected_count, report_valid ? report.corrected : '0);
      uncorrectable_count <= saturating_add(clear_uncorrectable ? '0 : uncorrectable_count, report_valid ? report.uncorrectable : '0);
      dropped_count <= saturating_add(clear_dropped ? '0 : dropped_count, report_valid ? report.dropped : '0);
      if (report_valid && report.logged) begin
        log_valid <= 1'b1;
        log_record <= report.record;
      end else if (clear_log) begin
        log_valid <= 1'b0;
        log_record <= '0;
      end
    end
  end

  // clk domain status
  logic clk_reset_level;
  logic clk_ready_level;
  logic clk_reset_synced;
  logic clk_reset_previous;
  logic clk_reset_ended;
  logic ready_synced;

  always_ff @(posedge clk) begin
    clk_reset_level <= reset;
    clk_ready_level <= table_ready && !reset;
  end

  sf_sync u_reset_sync (
    .clk(hclk),
    .d(clk_reset_level),
    .q(clk_reset_synced)
  );

  sf_sync u_ready_sync (
    .clk(hclk),
    .d(clk_ready_level),
    .q(ready_synced)
  );

  always_ff @(posedge hclk) begin
    clk_reset_previous <= clk_reset_synced;
  end

  assign clk_reset_ended = clk_reset_previous && !clk_reset_synced;

  // hclk domain reset state for the clk side
  logic bus_reset_level;
  logic bus_reset_synced;

  always_ff @(posedge hclk) begin
    bus_reset_level <= bus_reset;
  end

  sf_sync u_bus_reset_sync (
    .clk(clk),
    .d(bus_reset_level),
    .q(bus_reset_synced)
  );

  // read data
  logic [31:0] log_word;

  assign log_word = {9'd0, log_record.syndrome, log_record.way, log_record.set, log_record.bank, log_record.uncorrectable, log_valid};

  always_comb begin
    hrdata = '0;
    if (data_phase_read) begin
      case (data_phase_address)
        ADDRESS_ID: hrdata = ID_VALUE;
        ADDRESS_CTRL: hrdata = {31'd0, scrub};
        ADDRESS_STATUS: hrdata = {30'd0, arm, ready_synced};
        ADDRESS_INJECT: hrdata = {12'd0, arm_double, arm_bit1, arm_bit0, arm_way, arm_bank, arm};
        ADDRESS_CORRECTED: hrdata = corrected_count;
        ADDRESS_UNCORRECTABLE: hrdata = uncorrectable_count;
        ADDRESS_DROPPED: hrdata = dropped_count;
        ADDRESS_LOG: hrdata = log_word;
        default: hrdata = '0;
      endcase
    end
  end

  // configuration crossing, sent again after any change or reset
  logic           configuration_dirty;
  logic           configuration_fresh;
  logic           configuration_ready;
  logic           configuration_start;
  configuration_t configuration_out;
  logic           configuration_valid;
  configuration_t configuration_in;

  assign configuration_start = configuration_dirty && configuration_ready;

  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      configuration_dirty <= 1'b1;
      configuration_fresh <= 1'b0;
    end else begin
      configuration_dirty <= (configuration_dirty && !configuration_start) || write_ctrl || inject_accept || arm_clear || clk_reset_ended;
      configuration_fresh <= (configuration_fresh && !configuration_start) || arming;
    end
  end

  assign configuration_out.scrub = scrub;
  assign configuration_out.arm = arm;
  assign configuration_out.fresh = configuration_fresh;
  assign configuration_out.arm_sequence = arm_sequence;
  assign configuration_out.bank = arm_bank;
  assign configuration_out.way = arm_way;
  assign configuration_out.bit0 = arm_bit0;
  assign configuration_out.bit1 = arm_bit1;
  assign configuration_out.double_bit = arm_double;

  // the flush comes inside the 8-cycle minimum hresetn
  sf_handshake #(
    .WIDTH($bits(configuration_t)),
    .FLUSH_CYCLES(6)
  ) u_configuration_crossing (
    .scan_en(scan_en),
    .source_clk(hclk),
    .source_reset(bus_reset),
    .source_valid(configuration_dirty),
    .source_data(configuration_out),
    .source_ready(configuration_ready),
    .destination_clk(clk),
    .destination_reset(reset),
    .destination_valid(configuration_valid),
    .destination_data(configuration_in)
  );

  // clk side configuration
  logic config_clk;
  logic after_reset;
  logic inject_sequence;

  sf_clock_gate u_gate_config (
    .clk(clk),
    .enable(reset || configuration_valid || inject_done || bus_reset_synced),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // An arming already seen is not taken again from a repeated send, so an
  // injection that has been made is not repeated. The first send after
  // reset is taken as it stands, since reset dropped the clk side state.
  // While hresetn is seen the arming is dropped and no send arms, since the
  // hclk side has forgotten the sequence that a done report would match.
  always_ff @(posedge config_clk) begin
    if (reset) begin
      config_scrub <= 1'b0;
      inject_armed <= 1'b0;
      inject_sequence <= 1'b0;
      inject_bank <= '0;
      inject_way <= '0;
      inject_bit0 <= '0;
      inject_bit1 <= '0;
      inject_double <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      if (inject_done || bus_reset_synced) begin
        inject_armed <= 1'b0;
      end
      if (configuration_valid) begin
        config_scrub <= configuration_in.scrub;
        after_reset <= 1'b0;
        if (!configuration_in.arm) begin
          inject_armed <= 1'b0;
        end else if ((configuration_in.fresh || after_reset) && !bus_reset_synced) begin
          inject_armed <= 1'b1;
          inject_sequence <= configuration_in.arm_sequence;
          inject_bank <= configuration_in.bank;
          inject_way <= configuration_in.way;
          inject_bit0 <= configuration_in.bit0;
          inject_bit1 <= configuration_in.bit1;
          inject_double <= configuration_in.double_bit;
        end
      end
    end
  end

  // ecc input stage
  logic              stage_clk;
  logic [3:0]        stage_valid;
  logic [5:0]        stage_corrected;
  logic [5:0]        stage_uncorrectable;
  ecc_record_t       stage_record;
  logic [5:0]        corrected_sum;
  logic [5:0]        uncorrectable_sum;
  ecc_record_t       first_record;

  always_comb begin
    corrected_sum = '0;
    uncorrectable_sum = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (ecc_valid[bank]) begin
        corrected_sum = corrected_sum + 6'(ecc_corrected[bank]);
        uncorrectable_sum = uncorrectable_sum + 6'(ecc_uncorrectable[bank]);
      end
    end
  end

  // lowest bank first
  always_comb begin
    first_record = '0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (ecc_valid[bank]) begin
        first_record.uncorrectable = ecc_record_uncorrectable[bank];
        first_record.bank = 2'(bank);
        first_record.set = ecc_set[bank];
        first_record.way = ecc_way[bank];
        first_record.syndrome = ecc_syndrome[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= ecc_valid;
    end
  end

  sf_clock_gate u_gate_stage (
    .clk(clk),
    .enable(|ecc_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_corrected <= corrected_sum;
    stage_uncorrectable <= uncorrectable_sum;
    stage_record <= first_record;
  end

  // record slot and counts since the last report
  logic                   slot_clk;
  logic                   slot_valid;
  ecc_record_t            slot_record;
  logic                   counts_pending;
  logic [COUNT_WIDTH-1:0] corrected_total;
  logic [COUNT_WIDTH-1:0] uncorrectable_total;
  logic [COUNT_WIDTH-1:0] dropped_total;
  logic                   done_pending;
  logic                   done_sequence;
  logic                   stage_any;
  logic [2:0]             stage_rows;
  logic                   slot_load;
  logic [2:0]             stage_dropped;
  logic                   report_ready;
  logic                   report_start;
  ecc_report_t            report_out;

  function automatic logic [COUNT_WIDTH-1:0] saturating_total(input logic [COUNT_WIDTH-1:0] total, input logic [5:0] increment);
    logic [COUNT_WIDTH:0] sum;
    sum = {1'b0, total} + {{(COUNT_WIDTH - 5){1'b0}}, increment};
    return sum[COUNT_WIDTH] ? '1 : sum[COUNT_WIDTH-1:0];
  endfunction

  assign stage_any = |stage_valid;
  assign stage_rows = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]);
  assign report_start = report_ready && (slot_valid || counts_pending || done_pending);
  assign slot_load = stage_any && (!slot_valid || report_start);
  assign stage_dropped = stage_rows - 3'(slot_load);

  sf_clock_gate u_gate_slot (
    .clk(clk),
    .enable(reset || stage_any || report_start || inject_done || bus_reset_synced),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_record <= '0;
      counts_pending <= 1'b0;
      corrected_total <= '0;
      uncorrectable_total <= '0;
      dropped_total <= '0;
      done_pending <= 1'b0;
      done_sequence <= 1'b0;
    end else begin
      if (slot_load) begin
        slot_valid <= 1'b1;
        slot_record <= stage_record;
      end else if (report_start) begin
        slot_valid <= 1'b0;
      end
      counts_pending <= (counts_pending && !report_start) || stage_any;
      corrected_total <= saturating_total(report_start ? '0 : corrected_total, stage_any ? stage_corrected : '0);
      uncorrectable_total <= saturating_total(report_start ? '0 : uncorrectable_total, stage_any ? stage_uncorrectable : '0);
      dropped_total <= saturating_total(report_start ? '0 : dropped_total, 6'(stage_dropped));
      // A done report started before hresetn is seen reaches hclk within
      // its 8-cycle minimum and is dropped there; later ones are not made.
      if (bus_reset_synced) begin
        done_pending <= 1'b0;
      end else if (inject_done) begin
        done_pending <= 1'b1;
        done_sequence <= inject_sequence;
      end else if (report_start) begin
        done_pending <= 1'b0;
      end
    end
  end

  assign report_out.done = done_pending;
  assign report_out.done_sequence = done_sequence;
  assign report_out.logged = slot_valid;
  assign report_out.record = slot_record;
  assign report_out.corrected = corrected_total;
  assign report_out.uncorrectable = uncorrectable_total;
  assign report_out.dropped = dropped_total;

  // The flush comes inside the 24-cycle minimum rst_n and after the
  // acknowledge of a started report, which takes up to 15 clk cycles.
  sf_handshake #(
    .WIDTH($bits(ecc_report_t)),
    .FLUSH_CYCLES(20)
  ) u_report_crossing (
    .scan_en(scan_en),
    .source_clk(clk),
    .source_reset(reset),
    .source_valid(slot_valid || counts_pending || done_pending),
    .source_data(report_out),
    .source_ready(report_ready),
    .destination_clk(hclk),
    .destination_reset(bus_reset),
    .destination_valid(report_valid),
    .destination_data(report)
  );

endmodule
