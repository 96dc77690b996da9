// Feedback-path estimator testbench
`timescale 1ns/1ps

module fpe_tb;
  import fpe_tb_pkg::*;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_axi = 0;
  logic clk_cap = 0;
  logic rst_core_n = 0;
  logic rst_axi_n = 0;
  logic rst_cap_n = 0;

  // Capture link
  logic        cap_valid;
  logic [31:0] cap_data;
  logic        cap_credit;

  // Coefficient port
  logic        coef_valid;
  logic        coef_ready;
  logic [31:0] coef_data;

  // Register port
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = 0;
  logic [2:0]  s_axi_awprot = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = 0;
  logic [2:0]  s_axi_arprot = 0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  // Test access, held in functional mode
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  fpe dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_cap       (clk_cap),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_cap_n     (rst_cap_n),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .cap_credit    (cap_credit),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  fpe_tb_sender sender (
    .clk_cap    (clk_cap),
    .rst_cap_n  (rst_cap_n),
    .cap_credit (cap_credit),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data)
  );

  fpe_tb_sink sink (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .coef_valid (coef_valid),
    .coef_data  (coef_data),
    .coef_ready (coef_ready)
  );

  fpe_tb_monitor monitor (
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 8.474;
  real   cap_period = 10.0;
  real   cap_phase = 0.0;
  bit    cap_running = 1;
  string small_case = "underflow";
  bit    settings_done = 0;

  // Register port state
  realtime write_time = 0;
  realtime read_time = 0;
  bit      axi_abandoned = 0;
  bit      axi_random_ready = 0;
  int      axi_skew = 0;
  logic [1:0] last_write_response = 0;

  // Register model
  logic [31:0] model_irq_enable = 0;
  logic [31:0] model_rows = 512;
  logic [31:0] model_offset = 0;
  logic [31:0] model_forget = 10;
  logic [31:0] model_delta = 32'h0001_0000;

  // Expected state
  logic [31:0] expect_events = 0;
  int          expect_set_count = 0;
  bit          expect_capture_done = 0;
  bit          expect_set_valid = 0;
  int          captured = -1;

  // Test cases read from tests/cases
  localparam int MOST_CASES = 12;
  string       case_name [MOST_CASES];
  logic [31:0] case_samples [MOST_CASES][SAMPLES];
  logic [31:0] case_config [MOST_CASES][5];
  logic [31:0] case_expected [MOST_CASES][TAPS];
  int          case_count = 0;

  // Read the run's settings
  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("small=%s", small_case)) ;
    void'($urandom(seed));
    cap_phase = 0.1 + ((seed * 37 + test_name.len() * 11) % 97) * 0.1;
    if (test_name != "workload")
      cap_period = 10.0 * (1.0 + ((seed * 13 + test_name.len()) % 9 - 4) * 0.001);
    settings_done = 1;
  end

  // Generate clk_core and clk_axi with coincident rising edges
  initial begin
    wait (settings_done);
    #(core_period / 2);
    forever begin
      clk_core = 1;
      clk_axi = !clk_axi;
      #(core_period / 2);
      clk_core = 0;
      #(core_period / 2);
    end
  end

  // Generate clk_cap on its own phase; cap_running low stops it
  initial begin
    wait (settings_done);
    #(cap_phase);
    forever begin
      if (cap_running)
        clk_cap = 1;
      #(cap_period / 2);
      clk_cap = 0;
      #(cap_period / 2);
    end
  end

  // Stop a run that hangs
  initial begin
    realtime limit;
    #1;
    limit = 4_000_000.0;
    if (test_name == "config")
      limit = 8_000_000.0;
    if (test_name == "reset_sweep")
      limit = 12_000_000.0;
    #(limit);
    $display("[%0.3f ns] ERROR watchdog: the %s run did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Time and waits
  function automatic longint cycles_between(realtime first, realtime last);
    return longint'((last - first) / core_period + 0.5);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_cap(int cycles);
    repeat (cycles) @(negedge clk_cap);
  endtask

  // Cases
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_hex(string path, int words, output logic [31:0] values [SAMPLES], output bit good);
    logic [32:0] buffer [SAMPLES];
    good = 1;
    foreach (buffer[i])
      buffer[i] = 33'h1_0000_0000;
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      good = 0;
      return;
    end
    $readmemh(path, buffer, 0, words - 1);
    for (int i = 0; i < SAMPLES; i++) begin
      if (i < words && buffer[i][32]) begin
        fail($sformatf("%s has fewer than %0d values", path, words));
        good = 0;
        return;
      end
      values[i] = buffer[i][31:0];
    end
  endtask

  task automatic load_case(string name, output int index);
    logic [31:0] values [SAMPLES];
    bit good;
    string folder;
    for (index = 0; index < case_count; index++)
      if (case_name[index] == name)
        return;
    if (case_count == MOST_CASES) begin
      fail("too many cases");
      index = -1;
      return;
    end
    folder = {"tests/cases/", name, "/"};
    index = case_count;
    load_hex({folder, "samples.hex"}, SAMPLES, values, good);
    if (!good) begin
      index = -1;
      return;
    end
    for (int i = 0; i < SAMPLES; i++)
      case_samples[index][i] = values[i];
    load_hex({folder, "config.hex"}, 5, values, good);
    if (!good) begin
      index = -1;
      return;
    end
    for (int i = 0; i < 5; i++)
      case_config[index][i] = values[i];
    load_hex({folder, "expected.hex"}, TAPS, values, good);
    if (!good) begin
      index = -1;
      return;
    end
    for (int i = 0; i < TAPS; i++) begin
      case_expected[index][i] = values[i];
      if (values[i][31:28] != i[3:0])
        fail($sformatf("%sexpected.hex line %0d holds tap %0d", folder, i, values[i][31:28]));
    end
    case_name[index] = name;
    case_count++;
    note($sformatf("case %s: ROWS %0d OFFSET %0d DELAY %0d FORGET %0d DELTA %08h SATURATED %0d",
                   name, case_config[index][0], case_config[index][1][10:0], case_config[index][1][19:16],
                   case_config[index][2], case_config[index][3], case_config[index][4][0]));
  endtask

  function automatic bit same_samples(int first, int second);
    if (first < 0 || second < 0)
      return 0;
    for (int i = 0; i < SAMPLES; i++)
      if (case_samples[first][i] !== case_samples[second][i])
        return 0;
    return 1;
  endfunction

  function automatic int case_rows(int index);
    return int'(case_config[index][0]);
  endfunction

  // Register map
  function automatic bit is_coef(logic [11:0] address);
    return address >= ADDRESS_COEF && address < ADDRESS_COEF + 12'h40 && address[1:0] == 0;
  endfunction

  function automatic bit is_rw(logic [11:0] address);
    return address inside {ADDRESS_IRQ_ENABLE, ADDRESS_ROWS, ADDRESS_OFFSET, ADDRESS_FORGET, ADDRESS_DELTA};
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return is_coef(address) || is_rw(address) ||
           address inside {ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_EVENTS, ADDRESS_SOLVE_CYCLES};
  endfunction

  function automatic logic [1:0] map_write_response(logic [11:0] address);
    return (is_rw(address) || address inside {ADDRESS_CONTROL, ADDRESS_EVENTS}) ? RESPONSE_OKAY : RESPONSE_SLVERR;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDRESS_IRQ_ENABLE: return 32'h0000_003F;
      ADDRESS_ROWS:       return 32'h0000_07FF;
      ADDRESS_OFFSET:     return 32'h000F_07FF;
      ADDRESS_FORGET:     return 32'h0000_000F;
      default:            return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address);
    case (address)
      ADDRESS_ID:         return ID_VALUE;
      ADDRESS_CONTROL:    return 0;
      ADDRESS_IRQ_ENABLE: return model_irq_enable;
      ADDRESS_ROWS:       return model_rows;
      ADDRESS_OFFSET:     return model_offset;
      ADDRESS_FORGET:     return model_forget;
      ADDRESS_DELTA:      return model_delta;
      default:            return 0;
    endcase
  endfunction

  function automatic bit is_predictable(logic [11:0] address);
    return is_rw(address) || address inside {ADDRESS_ID, ADDRESS_CONTROL} || !is_mapped(address);
  endfunction

  function automatic void model_reset();
    model_irq_enable = 0;
    model_rows = 512;
    model_offset = 0;
    model_forget = 10;
    model_delta = 32'h0001_0000;
  endfunction

  function automatic logic [31:0] apply_strobe(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
    logic [31:0] bytes;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old_value & ~bytes) | (data & bytes)) & mask;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      ADDRESS_IRQ_ENABLE: model_irq_enable = apply_strobe(model_irq_enable, data, strobe, field_mask(address));
      ADDRESS_ROWS:       model_rows = apply_strobe(model_rows, data, strobe, field_mask(address));
      ADDRESS_OFFSET:     model_offset = apply_strobe(model_offset, data, strobe, field_mask(address));
      ADDRESS_FORGET:     model_forget = apply_strobe(model_forget, data, strobe, field_mask(address));
      ADDRESS_DELTA:      model_delta = apply_strobe(model_delta, data, strobe, field_mask(address));
      default: ;
    endcase
  endfunction

  // AXI4-Lite master. It drives between rising edges, judges handshakes on the rising edge,
  // and drops a transfer when rst_axi_n is asserted, as a master on the same reset would.
  task automatic axi_tick();
    @(posedge clk_axi);
    @(negedge clk_core);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    s_axi_awaddr = $urandom;
    s_axi_araddr = $urandom;
    s_axi_wdata = $urandom;
    s_axi_wstrb = $urandom;
  endtask

  task automatic axi_access(input bit do_write, input bit do_read, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input logic [11:0] read_address, output logic [1:0] write_response,
                            output logic [31:0] read_data, output logic [1:0] read_response);
    bit address_done, data_done, response_done, read_done, read_data_done, write_timed;
    int address_wait, data_wait, cycles;
    address_done = !do_write;
    data_done = !do_write;
    response_done = !do_write;
    read_done = !do_read;
    read_data_done = !do_read;
    write_timed = 0;
    write_response = 2'b11;
    read_data = 0;
    read_response = 2'b11;
    address_wait = axi_skew > 0 ? $urandom_range(axi_skew) : 0;
    data_wait = axi_skew > 0 ? $urandom_range(axi_skew) : 0;
    axi_abandoned = 0;
    cycles = 0;

    // Present the requests
    axi_tick();
    if (do_write) begin
      s_axi_awaddr = write_address;
      s_axi_wdata = write_data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = address_wait == 0;
      s_axi_wvalid = data_wait == 0;
    end
    if (do_read) begin
      s_axi_araddr = read_address;
      s_axi_arvalid = 1;
    end
    s_axi_bready = axi_random_ready ? $urandom_range(1) : 1;
    s_axi_rready = axi_random_ready ? $urandom_range(1) : 1;

    // Follow every channel to its end
    while (!(response_done && read_data_done)) begin
      @(posedge clk_axi);
      if (!rst_axi_n) begin
        axi_abandoned = 1;
        @(negedge clk_core);
        axi_idle();
        return;
      end
      if (!response_done && address_done && data_done && s_axi_bvalid && s_axi_bready) begin
        response_done = 1;
        write_response = s_axi_bresp;
      end
      if (!read_data_done && read_done && s_axi_rvalid && s_axi_rready) begin
        read_data_done = 1;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
      end
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      if (s_axi_arvalid && s_axi_arready) begin
        read_done = 1;
        read_time = $realtime;
      end
      if (do_write && !write_timed && address_done && data_done) begin
        write_timed = 1;
        write_time = $realtime;
      end
      @(negedge clk_core);
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      s_axi_awvalid = do_write && !address_done && address_wait == 0;
      s_axi_wvalid = do_write && !data_done && data_wait == 0;
      s_axi_arvalid = do_read && !read_done;
      s_axi_bready = axi_random_ready ? $urandom_range(1) : 1;
      s_axi_rready = axi_random_ready ? $urandom_range(1) : 1;
      cycles++;
      if (cycles > 3000) begin
        fail($sformatf("AXI transfer (write %0d at %03h, read %0d at %03h) did not finish", do_write, write_address, do_read, read_address));
        axi_abandoned = 1;
        break;
      end
    end
    axi_idle();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int expected_response = -2);
    logic [1:0] response, unused_response;
    logic [31:0] unused_data;
    int expected;
    axi_access(1, 0, address, data, strobe, 0, response, unused_data, unused_response);
    if (axi_abandoned)
      return;
    last_write_response = response;
    expected = expected_response == -2 ? int'(map_write_response(address)) : expected_response;
    if (expected >= 0 && response !== expected[1:0])
      fail($sformatf("write %08h to %03h (strobe %04b): response %02b, expected %02b", data, address, strobe, response, expected[1:0]));
    if (response == RESPONSE_OKAY)
      model_write(address, data, strobe);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response, unused_response;
    axi_access(0, 1, 0, 0, 0, address, unused_response, data, response);
    if (axi_abandoned)
      return;
    if (response !== (is_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR))
      fail($sformatf("read of %03h: response %02b, expected %02b", address, response, is_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR));
    if (is_predictable(address) && data !== model_value(address))
      fail($sformatf("read of %03h: %08h, expected %08h", address, data, model_value(address)));
  endtask

  // Status, events and interrupt
  function automatic logic [31:0] quiet_status();
    return (expect_capture_done ? STATUS_CAPTURE_DONE : 0) | (expect_set_valid ? STATUS_SET_VALID : 0) |
           {16'h0, 8'(expect_set_count), 8'h0};
  endfunction

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string label);
    logic [31:0] status;
    reg_read(ADDRESS_STATUS, status);
    if ((status & mask) !== (value & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", label, status, value, mask));
  endtask

  task automatic expect_quiet(input string label);
    expect_status(32'hFFFF_FFFF, quiet_status(), label);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int most_cycles, input string label);
    logic [31:0] status;
    longint first;
    first = longint'($realtime / core_period);
    forever begin
      reg_read(ADDRESS_STATUS, status);
      if ((status & mask) == (value & mask))
        return;
      if (longint'($realtime / core_period) - first > most_cycles) begin
        fail($sformatf("%s: STATUS %08h, still not %08h under mask %08h after %0d cycles", label, status, value, mask, most_cycles));
        return;
      end
      wait_core(8);
    end
  endtask

  task automatic check_irq(input logic [31:0] events, input string label);
    logic expected;
    expected = |(events & model_irq_enable);
    if (irq !== expected)
      fail($sformatf("%s: irq %0b with EVENTS %02h and IRQ_ENABLE %02h", label, irq, events, model_irq_enable));
  endtask

  task automatic expect_events_now(input string label);
    logic [31:0] events;
    wait_core(12);
    reg_read(ADDRESS_EVENTS, events);
    if (events !== expect_events)
      fail($sformatf("%s: EVENTS %02h, expected %02h", label, events, expect_events));
    axi_tick();
    check_irq(events, label);
    if (events != 0) begin
      reg_write(ADDRESS_EVENTS, events);
      reg_read(ADDRESS_EVENTS, events);
      if (events != 0)
        fail($sformatf("%s: EVENTS %02h after clearing them", label, events));
      axi_tick();
      check_irq(0, {label, " after clearing"});
    end
    expect_events = 0;
  endtask

  // Clear whatever events an uncertain step left, and return them
  task automatic take_events(output logic [31:0] events);
    reg_read(ADDRESS_EVENTS, events);
    if (events != 0)
      reg_write(ADDRESS_EVENTS, events);
    expect_events = 0;
  endtask

  // Resets
  task automatic power_on();
    int order;
    note("power-on reset");
    checks_enabled = 0;
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_cap_n = 0;
    send_active = 0;
    send_junk = 0;
    ready_mode = 0;
    ready_percent = 100;
    expected_beats.delete();
    axi_idle();
    wait_core(40);
    checks_enabled = 1;
    order = $urandom_range(5);

    // Release the three resets in a random order
    for (int step = 0; step < 3; step++) begin
      int which;
      which = (order + step) % 3;
      if (order >= 3)
        which = (order - step + 3) % 3;
      wait_core($urandom_range(6));
      case (which)
        0: begin
          @(negedge clk_core);
          rst_core_n = 1;
        end
        1: begin
          @(negedge clk_core);
          rst_axi_n = 1;
        end
        default: begin
          #($urandom_range(9000) * 0.001);
          rst_cap_n = 1;
        end
      endcase
    end
    model_reset();
    expect_events = 0;
    expect_set_count = 0;
    expect_capture_done = 0;
    expect_set_valid = 0;
    captured = -1;
    wait_status(STATUS_CORE_IN_RESET | STATUS_CAP_IN_RESET, 0, 200, "after power-on");
  endtask

  task automatic core_reset_pulse(input int cycles = 16);
    @(negedge clk_core);
    rst_core_n = 0;
    wait_core(cycles);
    rst_core_n = 1;

    // A core reset drops the set in the send buffer and the capture done state
    expected_beats.delete();
    expect_capture_done = 0;
    expect_set_valid = 0;
    expect_set_count = 0;
    captured = -1;
  endtask

  task automatic axi_reset_pulse(input int cycles = 8);
    @(negedge clk_core);
    rst_axi_n = 0;
    repeat (cycles) @(posedge clk_axi);
    @(negedge clk_core);
    rst_axi_n = 1;
    model_reset();
    expect_events = 0;
  endtask

  task automatic cap_reset_pulse(input int cycles = 16, input int sender_delay = 0);
    sender_release_delay = sender_delay;
    #($urandom_range(9900) * 0.001 + 0.05);
    rst_cap_n = 0;
    repeat (cycles) @(posedge clk_cap);
    #($urandom_range(4000) * 0.001 + 0.5);
    rst_cap_n = 1;
  endtask

  // Capture
  task automatic quiet_link();
    send_junk = 0;
    send_active = 0;
    wait_cap(3);
  endtask

  task automatic begin_capture(input int index, input int gap_percent = 0);
    quiet_link();
    reg_write(ADDRESS_CONTROL, CONTROL_ARM);
    if (axi_abandoned || last_write_response != RESPONSE_OKAY)
      fail("ARM write was not accepted");
    expect_capture_done = 0;
    captured = -1;

    // Start the stream only once the request has reached the writer
    wait_cap(WRITER_CREDIT_WAIT);
    for (int i = 0; i < SAMPLES; i++)
      link_samples[i] = case_samples[index][i];
    send_gap_percent = gap_percent;
    send_next = 0;
    send_total = SAMPLES;
    send_active = 1;
  endtask

  task automatic wait_sent(input int count, input string label);
    int waited;
    waited = 0;
    while (send_next < count && waited < 40 * SAMPLES) begin
      wait_cap(8);
      waited += 8;
    end
    if (send_next < count)
      fail($sformatf("%s: the sender sent only %0d of %0d beats", label, send_next, count));
  endtask

  task automatic finish_capture(input int index, input string label);
    wait_sent(SAMPLES, label);
    wait_status(STATUS_CAPTURE_DONE | STATUS_CAPTURE_BUSY, STATUS_CAPTURE_DONE, 400, {label, ": capture done"});
    expect_capture_done = 1;
    expect_events |= EVENT_CAPTURE_DONE;
    captured = index;
  endtask

  task automatic capture(input int index, input int gap_percent = 0);
    note($sformatf("capture of %s", case_name[index]));
    begin_capture(index, gap_percent);
    finish_capture(index, {"capture of ", case_name[index]});
  endtask

  // Solve
  task automatic program_case(input int index);
    logic [31:0] data;
    reg_write(ADDRESS_ROWS, case_config[index][0]);
    reg_write(ADDRESS_OFFSET, case_config[index][1]);
    reg_write(ADDRESS_FORGET, case_config[index][2]);
    reg_write(ADDRESS_DELTA, case_config[index][3]);
    reg_read(ADDRESS_ROWS, data);
    reg_read(ADDRESS_OFFSET, data);
    reg_read(ADDRESS_FORGET, data);
    reg_read(ADDRESS_DELTA, data);
  endtask

  task automatic push_expected(input int index);
    for (int tap = 0; tap < TAPS; tap++)
      expected_beats.push_back({32'hFFFF_FFFF, case_expected[index][tap]});
  endtask

  task automatic start_solve(input int index, output realtime start_time, input bit reprogram = 1);
    note($sformatf("solve of %s (%0d rows)", case_name[index], case_rows(index)));
    if (reprogram)
      program_case(index);
    push_expected(index);
    reg_write(ADDRESS_CONTROL, CONTROL_START);
    start_time = write_time;
  endtask

  function automatic int solve_budget(int rows);
    return rows * 80 + 4000;
  endfunction

  task automatic wait_beats(input int target, input int most_cycles, input string label);
    int waited;
    waited = 0;
    while (beats_received < target && waited < most_cycles) begin
      wait_core(16);
      waited += 16;
    end
    if (beats_received < target)
      fail($sformatf("%s: %0d coefficient beats of %0d after %0d cycles", label, beats_received, target, most_cycles));
  endtask

  task automatic check_coef_registers(input int index, input string label);
    logic [31:0] data;
    for (int tap = 0; tap < TAPS; tap++) begin
      reg_read(ADDRESS_COEF + 12'(4 * tap), data);
      if (index >= 0 && data !== case_expected[index][tap])
        fail($sformatf("%s: COEF_%0d %08h, expected %08h", label, tap, data, case_expected[index][tap]));
      if (index < 0 && data !== 0)
        fail($sformatf("%s: COEF_%0d %08h, expected 0", label, tap, data));
    end
  endtask

  // Check what the registers say about a solve whose 16 beats have all been accepted
  task automatic solve_done_checks(input int index, input realtime start_time, input int valid_count_before, output longint cycles);
    logic [31:0] data;
    longint to_first_beat;
    string label;
    label = $sformatf("solve of %s", case_name[index]);
    cycles = cycles_between(start_time, last_beat_time);
    to_first_beat = cycles_between(start_time, first_valid_time);
    note($sformatf("%s: %0d cycles from START to the last beat", label, cycles));
    expect_events |= EVENT_SOLVE_DONE | (case_config[index][4][0] ? EVENT_SATURATED : 0);
    expect_set_count++;
    expect_set_valid = 1;

    // The counter stops at the commit, a few cycles before tap 0 is offered
    reg_read(ADDRESS_SOLVE_CYCLES, data);
    if (first_valid_count == valid_count_before + 1 && (data > to_first_beat || data + 16 < to_first_beat))
      fail($sformatf("%s: SOLVE_CYCLES %0d, tap 0 offered %0d cycles after START", label, data, to_first_beat));
    check_coef_registers(index, label);
  endtask

  task automatic finish_solve(input int index, input realtime start_time, input int beats_before, input int valid_count_before,
                              output longint cycles);
    string label;
    label = $sformatf("solve of %s", case_name[index]);
    wait_beats(beats_before + TAPS, solve_budget(case_rows(index)), label);
    solve_done_checks(index, start_time, valid_count_before, cycles);
    wait_core(8);
    expect_quiet(label);
    expect_events_now(label);
  endtask

  task automatic run_solve(input int index, output longint cycles);
    realtime start_time;
    int beats_before, valid_count_before;
    beats_before = beats_received;
    valid_count_before = first_valid_count;
    start_solve(index, start_time);
    finish_solve(index, start_time, beats_before, valid_count_before, cycles);
  endtask

  task automatic solve_checked(input int index);
    longint cycles;
    if (captured < 0 || !same_samples(captured, index))
      capture(index);
    run_solve(index, cycles);
  endtask

  // A refused START or ARM: the one event and nothing else
  task automatic expect_refused(input logic [31:0] command, input logic [31:0] event_bit, input string label);
    logic [31:0] status_before, status_after;
    int beats_before;
    beats_before = beats_received;
    reg_read(ADDRESS_STATUS, status_before);
    reg_write(ADDRESS_CONTROL, command);
    wait_core(40);
    reg_read(ADDRESS_STATUS, status_after);
    if (status_after !== status_before)
      fail($sformatf("%s: STATUS went from %08h to %08h", label, status_before, status_after));
    expect_events |= event_bit;
    expect_events_now(label);
    if (beats_received != beats_before)
      fail($sformatf("%s: coefficient beats came out", label));
  endtask

  // Final checks of every run
  task automatic finish_run();
    wait_core(200);
    if (expected_beats.size() != 0)
      fail($sformatf("%0d expected coefficient beats never came", expected_beats.size()));
    if (error_count == 0) begin
      note($sformatf("%s run done", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("%s run done with %0d errors", test_name, error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "fpe_tb_tests.svh"

  initial begin
    wait_core(1);
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_cap %0.3f ns from %0.3f ns", test_name, seed, core_period, cap_period, cap_phase));
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "arm_in_solve": test_arm_in_solve();
      "config":       test_config();
      "cap_reset":    test_cap_reset();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "port_reset":   test_port_reset();
      "reset_sweep":  test_reset_sweep();
      "flags":        test_flags();
      "range":        test_range();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
