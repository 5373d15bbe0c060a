// Self-checking testbench of the stream register fabric section against its reference model.
`timescale 1ns/1ps

module srf_section_tb;

  localparam int HOPS  = 32;
  localparam int LANES = 16;

  localparam logic [2:0] RESET      = 3'd0;
  localparam logic [2:0] ON         = 3'd1;
  localparam logic [2:0] DOWN       = 3'd2;
  localparam logic [2:0] OFF_WAIT   = 3'd3;
  localparam logic [2:0] OFF        = 3'd4;
  localparam logic [2:0] UP_WAIT    = 3'd5;
  localparam logic [2:0] UP_RESET   = 3'd6;
  localparam logic [2:0] UP_RELEASE = 3'd7;

  localparam logic [3:0] ADDR_ID           = 4'd0;
  localparam logic [3:0] ADDR_TAP_MASK     = 4'd1;
  localparam logic [3:0] ADDR_POWER_CTRL   = 4'd2;
  localparam logic [3:0] ADDR_POWER_STATUS = 4'd3;

  localparam logic [31:0] ID_VALUE = 32'h5352_0104;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        done;
    logic [5:0]  hops;
    logic [3:0]  addr;
    logic [31:0] data;
  } packet_t;

  // RUN SETTINGS

  string test = "workload";
  int    seed = 1;
  real   period_ns = 1.0;
  real   ring_phase = 0.3;            // ring edge position in the clk cycle
  int    watchdog_ns = 40000;

  // CLOCKS

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   cycle = 0;                    // clk edges so far

  always @(posedge clk)
    cycle <= cycle + 1;

  // PORTS

  logic           rst_n;
  logic [511:0]   eb_in_data;
  logic [15:0]    eb_in_valid;
  logic [511:0]   eb_out_data;
  logic [15:0]    eb_out_valid;
  logic [511:0]   wb_in_data;
  logic [15:0]    wb_in_valid;
  logic [511:0]   wb_out_data;
  logic [15:0]    wb_out_valid;
  logic [31:0]    tap_rd0_en;
  logic [31:0]    tap_rd1_en;
  logic [31:0]    tap_wr_en;
  logic [159:0]   tap_rd0_stream;
  logic [159:0]   tap_rd1_stream;
  logic [159:0]   tap_wr_stream;
  logic [1023:0]  tap_wr_data;
  logic [1023:0]  tap_rd0_data;
  logic [1023:0]  tap_rd1_data;
  logic [31:0]    tap_rd0_valid;
  logic [31:0]    tap_rd1_valid;
  logic           ring_rst_n;
  logic           ring_in_valid;
  logic           ring_in_write;
  logic           ring_in_done;
  logic [5:0]     ring_in_hops;
  logic [3:0]     ring_in_addr;
  logic [31:0]    ring_in_data;
  logic           ring_out_valid;
  logic           ring_out_write;
  logic           ring_out_done;
  logic [5:0]     ring_out_hops;
  logic [3:0]     ring_out_addr;
  logic [31:0]    ring_out_data;
  logic           pwr_sw_enable;
  logic           pwr_sw_good;
  logic           scan_en;
  logic           test_mode;
  logic [7:0]     scan_in;
  logic [7:0]     scan_out;
  logic           scan_in_aon;
  logic           scan_out_aon;

  srf_section dut (.*);

  // REFERENCE MODEL

  logic [511:0]   model_eb_out_data;
  logic [15:0]    model_eb_out_valid;
  logic [15:0]    model_eb_out_known;
  logic [511:0]   model_wb_out_data;
  logic [15:0]    model_wb_out_valid;
  logic [15:0]    model_wb_out_known;
  logic [1023:0]  model_tap_rd0_data;
  logic [1023:0]  model_tap_rd1_data;
  logic [31:0]    model_tap_rd0_valid;
  logic [31:0]    model_tap_rd1_valid;
  logic [31:0]    model_tap_rd0_data_known;
  logic [31:0]    model_tap_rd1_data_known;
  logic [31:0]    model_tap_rd0_valid_known;
  logic [31:0]    model_tap_rd1_valid_known;
  logic           model_ring_out_valid;
  logic           model_ring_out_write;
  logic           model_ring_out_done;
  logic [5:0]     model_ring_out_hops;
  logic [3:0]     model_ring_out_addr;
  logic [31:0]    model_ring_out_data;
  logic           model_ring_out_known;
  logic           model_ring_out_data_known;
  logic           model_pwr_sw_enable;
  logic           model_pwr_sw_enable_known;
  logic           model_fabric_reset;
  logic           model_fabric_reset_known;
  logic [2:0]     model_state;
  logic [4:0]     model_count;
  logic           model_state_known;
  logic           model_clamps_applied;
  logic [31:0]    model_tap_mask;
  logic [31:0]    model_ignored_masked;
  logic [31:0]    model_ignored_in_reset;
  logic           rail_on;

  srf_model model (
    .clk, .rst_n, .eb_in_data, .eb_in_valid, .wb_in_data, .wb_in_valid,
    .tap_rd0_en, .tap_rd1_en, .tap_wr_en, .tap_rd0_stream, .tap_rd1_stream, .tap_wr_stream, .tap_wr_data,
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_write, .ring_in_done, .ring_in_hops, .ring_in_addr,
    .ring_in_data, .pwr_sw_good, .test_mode, .rail_on,
    .eb_out_data(model_eb_out_data), .eb_out_valid(model_eb_out_valid), .eb_out_known(model_eb_out_known),
    .wb_out_data(model_wb_out_data), .wb_out_valid(model_wb_out_valid), .wb_out_known(model_wb_out_known),
    .tap_rd0_data(model_tap_rd0_data), .tap_rd1_data(model_tap_rd1_data),
    .tap_rd0_valid(model_tap_rd0_valid), .tap_rd1_valid(model_tap_rd1_valid),
    .tap_rd0_data_known(model_tap_rd0_data_known), .tap_rd1_data_known(model_tap_rd1_data_known),
    .tap_rd0_valid_known(model_tap_rd0_valid_known), .tap_rd1_valid_known(model_tap_rd1_valid_known),
    .ring_out_valid(model_ring_out_valid), .ring_out_write(model_ring_out_write), .ring_out_done(model_ring_out_done),
    .ring_out_hops(model_ring_out_hops), .ring_out_addr(model_ring_out_addr), .ring_out_data(model_ring_out_data),
    .ring_out_known(model_ring_out_known), .ring_out_data_known(model_ring_out_data_known),
    .pwr_sw_enable(model_pwr_sw_enable), .pwr_sw_enable_known(model_pwr_sw_enable_known),
    .fabric_reset(model_fabric_reset), .fabric_reset_known(model_fabric_reset_known),
    .sequencer_state(model_state), .sequencer_count(model_count), .sequencer_known(model_state_known),
    .clamps_applied(model_clamps_applied), .tap_mask(model_tap_mask),
    .ignored_masked(model_ignored_masked), .ignored_in_reset(model_ignored_in_reset)
  );

  // REGULATOR MODEL

  logic regulator_follow = 1'b0;      // off until the sequencer has been reset
  logic rail_shared = 1'b0;           // another section keeps the rail on
  logic rail_fault = 1'b0;            // rail collapses without a request
  logic good_drop = 1'b0;             // power-good glitch with the rail still up
  logic good_level = 1'b1;
  int   rail_on_delay = 2;
  int   rail_off_delay = 1;
  int   good_on_lag = 3;
  int   good_off_lag = 4;
  int   rail_count = 0;
  int   good_count = 0;

  initial rail_on = 1'b1;

  assign pwr_sw_good = good_level & ~good_drop;

  always @(negedge ring_clk) begin : regulator
    logic wanted;
    wanted = !rail_fault && (rail_shared || !regulator_follow || pwr_sw_enable);
    if (wanted == rail_on) begin
      rail_count = 0;
    end else begin
      rail_count++;
      if (rail_count >= (wanted ? rail_on_delay : rail_off_delay)) begin
        rail_on = wanted;
        rail_count = 0;
      end
    end
    if (good_level == rail_on) begin
      good_count = 0;
    end else begin
      good_count++;
      if (good_count >= (rail_on ? good_on_lag : good_off_lag)) begin
        good_level = rail_on;
        good_count = 0;
      end
    end
  end

  // TRAFFIC SETTINGS

  int         valid_percent = 90;
  int         read_percent = 50;
  int         write_percent = 30;
  int         same_read_percent = 0;  // rd1 names the rd0 stream
  int         read_write_percent = 0; // the write names the rd0 stream
  int         neighbour_percent = 0;  // the write names the stream written one hop west
  int         hot_percent = 0;        // streams drawn from a small set
  logic [4:0] hot_streams [4] = '{5'd3, 5'd4, 5'd19, 5'd20};
  bit         stamped = 1'b0;         // input words carry their presentation cycle
  bit         westbound_writes = 1'b0;
  int         mask_write_percent = 0; // random TAP_MASK writes in the ring filler
  bit         ring_reads = 1'b1;

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic logic [4:0] pick_stream();
    if (chance(hot_percent))
      return hot_streams[$urandom_range(0, 3)];
    return 5'($urandom_range(0, 31));
  endfunction

  // CLK DOMAIN DRIVER

  function automatic void drive_clk_inputs();
    logic [4:0] read0;
    logic [4:0] read1;
    logic [4:0] written;
    logic [4:0] written_west;

    for (int l = 0; l < LANES; l++) begin
      eb_in_valid[l] = chance(valid_percent);
      wb_in_valid[l] = chance(valid_percent);
      if (stamped) begin
        eb_in_data[32*l +: 32] = {1'b1, 15'($urandom), 16'(cycle)};
        wb_in_data[32*l +: 32] = {1'b1, 15'($urandom), 16'(cycle)};
      end else begin
        eb_in_data[32*l +: 32] = $urandom;
        wb_in_data[32*l +: 32] = $urandom;
      end
    end

    written_west = 5'd0;
    for (int g = 0; g < HOPS; g++) begin
      read0 = pick_stream();
      read1 = chance(same_read_percent) ? read0 : pick_stream();
      if (chance(read_write_percent))
        written = read0;
      else if (g > 0 && chance(neighbour_percent))
        written = written_west;
      else
        written = pick_stream();
      if (westbound_writes)
        written[4] = 1'b1;
      written_west = written;
      tap_rd0_en[g] = chance(read_percent);
      tap_rd1_en[g] = chance(read_percent);
      tap_wr_en[g] = chance(write_percent);
      tap_rd0_stream[5*g +: 5] = read0;
      tap_rd1_stream[5*g +: 5] = read1;
      tap_wr_stream[5*g +: 5] = written;
      tap_wr_data[32*g +: 32] = stamped ? {1'b0, 31'($urandom)} : $urandom;
    end

    scan_in = 8'($urandom);
    scan_in_aon = 1'($urandom);
  endfunction

  // CHECKING

  int errors = 0;
  int checked_eb = 0;
  int checked_wb = 0;
  int checked_operand_valid = 0;
  int checked_operand_data = 0;
  int checked_ring = 0;
  int checked_ring_data = 0;
  int checked_enable = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d time %0t: %s", cycle, $time, message);
    if (errors == 100) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      report_error({"check failed: ", message});
  endfunction

  function automatic void check_clk_outputs();
    for (int l = 0; l < LANES; l++) begin
      if (model_eb_out_known[l]) begin
        checked_eb++;
        if (eb_out_valid[l] !== model_eb_out_valid[l] || eb_out_data[32*l +: 32] !== model_eb_out_data[32*l +: 32])
          report_error($sformatf("eb_out lane %0d: dut %b %h, model %b %h", l, eb_out_valid[l],
                                 eb_out_data[32*l +: 32], model_eb_out_valid[l], model_eb_out_data[32*l +: 32]));
      end
      if (model_wb_out_known[l]) begin
        checked_wb++;
        if (wb_out_valid[l] !== model_wb_out_valid[l] || wb_out_data[32*l +: 32] !== model_wb_out_data[32*l +: 32])
          report_error($sformatf("wb_out lane %0d: dut %b %h, model %b %h", l, wb_out_valid[l],
                                 wb_out_data[32*l +: 32], model_wb_out_valid[l], model_wb_out_data[32*l +: 32]));
      end
    end
    for (int g = 0; g < HOPS; g++) begin
      if (model_tap_rd0_valid_known[g]) begin
        checked_operand_valid++;
        if (tap_rd0_valid[g] !== model_tap_rd0_valid[g])
          report_error($sformatf("tap_rd0_valid hop %0d: dut %b, model %b", g, tap_rd0_valid[g], model_tap_rd0_valid[g]));
      end
      if (model_tap_rd1_valid_known[g]) begin
        checked_operand_valid++;
        if (tap_rd1_valid[g] !== model_tap_rd1_valid[g])
          report_error($sformatf("tap_rd1_valid hop %0d: dut %b, model %b", g, tap_rd1_valid[g], model_tap_rd1_valid[g]));
      end
      if (model_tap_rd0_data_known[g]) begin
        checked_operand_data++;
        if (tap_rd0_data[32*g +: 32] !== model_tap_rd0_data[32*g +: 32])
          report_error($sformatf("tap_rd0_data hop %0d: dut %h, model %h", g, tap_rd0_data[32*g +: 32],
                                 model_tap_rd0_data[32*g +: 32]));
      end
      if (model_tap_rd1_data_known[g]) begin
        checked_operand_data++;
        if (tap_rd1_data[32*g +: 32] !== model_tap_rd1_data[32*g +: 32])
          report_error($sformatf("tap_rd1_data hop %0d: dut %h, model %h", g, tap_rd1_data[32*g +: 32],
                                 model_tap_rd1_data[32*g +: 32]));
      end
    end
  endfunction

  function automatic void check_ring_outputs();
    packet_t dut_packet;
    packet_t model_packet;
    dut_packet = {ring_out_valid, ring_out_write, ring_out_done, ring_out_hops, ring_out_addr, ring_out_data};
    model_packet = {model_ring_out_valid, model_ring_out_write, model_ring_out_done, model_ring_out_hops, model_ring_out_addr,
                    model_ring_out_data};
    if (model_ring_out_known) begin
      checked_ring++;
      if (dut_packet[44:32] !== model_packet[44:32])
        report_error($sformatf("ring_out header: dut %h, model %h", dut_packet[44:32], model_packet[44:32]));
      if (model_ring_out_data_known) begin
        checked_ring_data++;
        if (dut_packet.data !== model_packet.data)
          report_error($sformatf("ring_out_data: dut %h, model %h", dut_packet.data, model_packet.data));
      end
    end
    if (model_pwr_sw_enable_known) begin
      checked_enable++;
      if (pwr_sw_enable !== model_pwr_sw_enable)
        report_error($sformatf("pwr_sw_enable: dut %b, model %b", pwr_sw_enable, model_pwr_sw_enable));
    end
  endfunction

  // WORKLOAD MEASUREMENT

  bit      measuring = 1'b0;
  longint  eastbound_bits = 0;
  longint  westbound_bits = 0;
  int      measured_cycles = 0;
  int      latency_min = 1 << 30;
  int      latency_max = 0;
  int      latency_words = 0;

  function automatic void measure_latency(logic [31:0] word);
    int latency;
    if (!word[31])
      return;
    latency = int'(16'(cycle - int'(word[15:0])));
    latency_words++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  function automatic void measure_outputs();
    measured_cycles++;
    for (int l = 0; l < LANES; l++) begin
      if (eb_out_valid[l]) begin
        eastbound_bits += 32;
        measure_latency(eb_out_data[32*l +: 32]);
      end
      if (wb_out_valid[l]) begin
        westbound_bits += 32;
        measure_latency(wb_out_data[32*l +: 32]);
      end
    end
  endfunction

  // COLLISION COVERAGE

  int same_reads = 0;
  int read_write_same = 0;
  int neighbour_writes = 0;
  int write_over_arrival = 0;
  int masked_requests = 0;
  int reset_requests = 0;

  // Counted from the model's request registers, which act at the next clk edge.
  function automatic void count_collisions();
    for (int g = 0; g < HOPS; g++) begin
      logic [4:0] written;
      logic       arriving;
      written = model.write_stream[g];
      if (model.read_enable[0][g] && model.read_enable[1][g] && model.read_stream[0][g] == model.read_stream[1][g])
        same_reads++;
      if (model.write_enable[g] && ((model.read_enable[0][g] && model.read_stream[0][g] == written) ||
                                    (model.read_enable[1][g] && model.read_stream[1][g] == written)))
        read_write_same++;
      if (g > 0 && model.write_enable[g] && model.write_enable[g-1] && model.write_stream[g-1] == written)
        neighbour_writes++;
      if (written < 5'd16)
        arriving = (g == 0) ? model.west_in[written].valid : model.hop[g-1][written].valid;
      else
        arriving = (g == HOPS - 1) ? model.east_in[written-16].valid : model.hop[g+1][written].valid;
      if (model.write_enable[g] && arriving)
        write_over_arrival++;
    end
    masked_requests += $countones(model_ignored_masked);
    reset_requests += $countones(model_ignored_in_reset);
  endfunction

  always @(negedge clk) begin
    count_collisions();
    check_clk_outputs();
    if (measuring)
      measure_outputs();
    drive_clk_inputs();
  end

  // RING DRIVER

  packet_t ring_queue [$];
  int      ring_queue_tag [$];
  int      ring_tag_count = 0;
  int      ring_driven_tag = 0;       // packet on ring_in, sampled at the next ring edge
  int      ring_stage_tag = 0;        // packet in the ring stage
  packet_t ring_response [int];
  int      ring_sample_cycle [int];

  function automatic packet_t ring_filler();
    packet_t packet;
    packet = {13'($urandom), $urandom};
    case ($urandom_range(0, 19))
      0, 1, 2, 3, 4:
        packet.valid = 1'b0;
      5, 6, 7: begin
        packet.valid = 1'b1;
        packet.done = 1'b1;
      end
      8, 9, 10, 11, 12, 13: begin
        packet.valid = 1'b1;
        packet.done = 1'b0;
        if (packet.hops == 6'd0)
          packet.hops = 6'd63;
      end
      14, 15, 16: begin
        packet.valid = ring_reads;
        packet.write = 1'b0;
        packet.done = 1'b0;
        packet.hops = 6'd0;
      end
      default: begin
        packet.valid = 1'b1;
        packet.write = 1'b1;
        packet.done = 1'b0;
        packet.hops = 6'd0;
        if (chance(mask_write_percent * 4)) begin
          packet.addr = ADDR_TAP_MASK;
          packet.data = ~($urandom & $urandom & $urandom);
        end else if (packet.addr == ADDR_TAP_MASK || packet.addr == ADDR_POWER_CTRL) begin
          packet.addr = ADDR_POWER_STATUS;
        end
      end
    endcase
    return packet;
  endfunction

  always @(posedge ring_clk) begin
    ring_stage_tag = ring_driven_tag;
    if (ring_driven_tag != 0)
      ring_sample_cycle[ring_driven_tag] = cycle;
    ring_driven_tag = 0;
  end

  always @(negedge ring_clk) begin
    packet_t packet;
    check_ring_outputs();
    if (ring_stage_tag != 0) begin
      ring_response[ring_stage_tag] = {ring_out_valid, ring_out_write, ring_out_done, ring_out_hops, ring_out_addr,
                                       ring_out_data};
      ring_stage_tag = 0;
    end
    if (ring_queue.size() > 0) begin
      packet = ring_queue.pop_front();
      ring_driven_tag = ring_queue_tag.pop_front();
    end else begin
      packet = ring_filler();
    end
    {ring_in_valid, ring_in_write, ring_in_done, ring_in_hops, ring_in_addr, ring_in_data} = packet;
  end

  function automatic int ring_post(packet_t packet);
    ring_tag_count++;
    ring_queue.push_back(packet);
    ring_queue_tag.push_back(ring_tag_count);
    return ring_tag_count;
  endfunction

  task automatic ring_wait(input int tag, output packet_t response, output int sample_cycle);
    while (!ring_response.exists(tag))
      @(posedge ring_clk);
    response = ring_response[tag];
    sample_cycle = ring_sample_cycle[tag];
    ring_response.delete(tag);
    ring_sample_cycle.delete(tag);
  endtask

  function automatic packet_t access(logic write, logic [3:0] addr, logic [31:0] data);
    return '{valid: 1'b1, write: write, done: 1'b0, hops: 6'd0, addr: addr, data: data};
  endfunction

  task automatic ring_write(input logic [3:0] addr, input logic [31:0] data, output int sample_cycle);
    packet_t response;
    ring_wait(ring_post(access(1'b1, addr, data)), response, sample_cycle);
    expect_true(response == packet_t'{1'b1, 1'b1, 1'b1, 6'd0, addr, data},
                $sformatf("write to %0d returned %h", addr, response));
  endtask

  task automatic ring_write_only(input logic [3:0] addr, input logic [31:0] data);
    int sample_cycle;
    ring_write(addr, data, sample_cycle);
  endtask

  task automatic ring_read(input logic [3:0] addr, output logic [31:0] data);
    packet_t response;
    int      sample_cycle;
    ring_wait(ring_post(access(1'b0, addr, $urandom)), response, sample_cycle);
    expect_true(response[44:32] == {1'b1, 1'b0, 1'b1, 6'd0, addr}, $sformatf("read of %0d returned %h", addr, response));
    data = response.data;
  endtask

  task automatic expect_register(input logic [3:0] addr, input logic [31:0] value);
    logic [31:0] data;
    ring_read(addr, data);
    expect_true(data == value, $sformatf("register %0d reads %h, expected %h", addr, data, value));
  endtask

  function automatic logic [31:0] status_value(logic [2:0] state, logic good, logic clamps, logic reset, logic enable);
    return {25'd0, enable, reset, clamps, good, state};
  endfunction

  // SEQUENCING

  task automatic at_cycle(input int target);
    // outputs after clk edge target are visible, and inputs set here are sampled at edge target+1
    do
      @(negedge clk);
    while (cycle < target);
    #(period_ns / 10.0);
  endtask

  task automatic ring_slot();
    @(negedge ring_clk);
    #(1.0);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit);
    int waited = 0;
    while (!(model_state_known && model_state == state)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("sequencer did not reach state %0d", state));
        return;
      end
    end
  endtask

  task automatic wait_count(input logic [2:0] state, input logic [4:0] count, input int limit);
    int waited = 0;
    while (!(model_state_known && model_state == state && model_count == count)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("sequencer did not reach state %0d count %0d", state, count));
        return;
      end
    end
  endtask

  task automatic wait_running(input int limit);
    int waited = 0;
    while (!(model_fabric_reset_known && !model_fabric_reset)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error("fabric did not leave reset");
        return;
      end
    end
  endtask

  task automatic traffic(input int cycles);
    at_cycle(cycle + cycles);
  endtask

  task automatic default_traffic();
    valid_percent = 90;
    read_percent = 60;
    write_percent = 40;
    same_read_percent = 10;
    read_write_percent = 10;
    neighbour_percent = 10;
    hot_percent = 0;
    stamped = 1'b0;
    westbound_writes = 1'b0;
    mask_write_percent = 0;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    ring_cycles(3);
    ring_rst_n = 1'b1;
    ring_cycles(3);
    regulator_follow = 1'b1;
    at_cycle(cycle + 5);
    rst_n = 1'b1;
    wait_running(2000);
  endtask

  // RUN: WORKLOAD

  task automatic run_workload();
    real start_ns;
    valid_percent = 100;
    read_percent = 100;
    write_percent = 100;
    same_read_percent = 0;
    read_write_percent = 0;
    neighbour_percent = 0;
    stamped = 1'b1;
    traffic(100);
    start_ns = $realtime;
    measuring = 1'b1;
    traffic(3000);
    measuring = 1'b0;
    expect_true(latency_words > 1000, $sformatf("only %0d stamped words measured", latency_words));
    $display("FIGURE eastbound_bits_per_cycle %0d", eastbound_bits / measured_cycles);
    $display("FIGURE westbound_bits_per_cycle %0d", westbound_bits / measured_cycles);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("stamped words measured: %0d", latency_words);
  endtask

  // RUN: RANDOM TAPS

  task automatic reset_pulse(input int low_cycles);
    at_cycle(cycle + 1);
    rst_n = 1'b0;
    at_cycle(cycle + low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic run_taps();
    logic [31:0] mask;
    default_traffic();
    traffic(500);

    // collisions on a few streams
    hot_percent = 70;
    same_read_percent = 30;
    read_write_percent = 30;
    neighbour_percent = 40;
    valid_percent = 70;
    read_percent = 80;
    write_percent = 60;
    traffic(800);

    // masked hops
    mask_write_percent = 25;
    traffic(1500);
    mask_write_percent = 0;

    // requests during reset
    reset_pulse($urandom_range(1, 20));
    traffic(300);
    reset_pulse($urandom_range(40, 60));
    traffic(300);

    // sparse traffic
    default_traffic();
    valid_percent = 20;
    read_percent = 30;
    write_percent = 15;
    traffic(500);

    mask = $urandom | $urandom;
    ring_write_only(ADDR_TAP_MASK, mask);
    expect_register(ADDR_TAP_MASK, mask);
    ring_write_only(ADDR_TAP_MASK, 32'hFFFF_FFFF);
    default_traffic();
    traffic(300);
  endtask

  // RUN: FABRIC RESET ALONE

  task automatic reset_release_check(input int low_cycles, input logic [31:0] mask = '1);
    int          first_high;
    logic [4:0]  stream [HOPS];
    logic [31:0] tag_late [HOPS];

    // a masked hop must not act in the first accepted cycle either
    if (mask != '1)
      ring_write_only(ADDR_TAP_MASK, mask);
    default_traffic();
    traffic($urandom_range(100, 200));
    reset_pulse(low_cycles);
    first_high = cycle + 1;

    // last ignored cycle
    at_cycle(first_high + 34);
    westbound_writes = 1'b1;
    eb_in_valid = '1;
    wb_in_valid = '1;
    for (int g = 0; g < HOPS; g++) begin
      stream[g] = 5'($urandom_range(16, 31));
      tap_rd0_en[g] = 1'b1;
      tap_rd1_en[g] = 1'b1;
      tap_wr_en[g] = 1'b1;
      tap_wr_stream[5*g +: 5] = stream[g];
      tap_wr_data[32*g +: 32] = 32'hA000_0000 | g;
    end

    // first accepted cycle
    at_cycle(first_high + 35);
    expect_true(tap_rd0_valid == '0 && tap_rd1_valid == '0, "operand valid in reset");
    eb_in_valid = '1;
    wb_in_valid = '1;
    for (int g = 0; g < HOPS; g++) begin
      tag_late[g] = 32'hB000_0000 | ($urandom & 32'h0FFF_FF00) | g;
      tap_rd0_en[g] = 1'b1;
      tap_rd0_stream[5*g +: 5] = stream[g];
      tap_wr_en[g] = 1'b1;
      tap_wr_stream[5*g +: 5] = stream[g];
      tap_wr_data[32*g +: 32] = tag_late[g];
    end

    at_cycle(first_high + 36);
    expect_true(tap_rd0_valid == '0 && tap_rd1_valid == '0, "requests in the last reset cycle were ignored");
    for (int g = 0; g < HOPS; g++) begin
      tap_rd0_en[g] = 1'b1;
      tap_rd0_stream[5*g +: 5] = stream[g];
      tap_wr_en[g] = 1'b0;
    end

    at_cycle(first_high + 37);
    expect_true(tap_rd0_valid == '0, "write in the last reset cycle was ignored");
    for (int g = 0; g < HOPS; g++)
      tap_wr_en[g] = 1'b0;

    at_cycle(first_high + 38);
    expect_true(tap_rd0_valid == mask, $sformatf("first accepted reads %h under mask %h", tap_rd0_valid, mask));
    for (int g = 0; g < HOPS; g++)
      if (mask[g])
        expect_true(tap_rd0_data[32*g +: 32] == tag_late[g], $sformatf("hop %0d read back %h", g, tap_rd0_data[32*g +: 32]));

    at_cycle(first_high + 68);
    expect_true(eb_out_valid == '0, "words presented in the last reset cycle were dropped");
    at_cycle(first_high + 69);
    expect_true(eb_out_valid == '1, "words presented in the first accepted cycle arrive");
    westbound_writes = 1'b0;
    traffic(100);
    if (mask != '1)
      ring_write_only(ADDR_TAP_MASK, '1);
  endtask

  task automatic run_fabric_reset();
    reset_release_check(1);
    reset_release_check(7, 32'hFFFF_FFDF);
    reset_release_check(45, 32'h6DB6_DB6D);

    // reset again during the hold
    default_traffic();
    reset_pulse(3);
    traffic(20);
    reset_pulse(2);
    traffic(200);
    reset_release_check($urandom_range(2, 30));
  endtask

  // RUN: RING RESET ALONE

  task automatic ring_reset_pulse(input int low_cycles);
    int          tag_ignored;
    int          tag_first;
    packet_t     response;
    int          sample_cycle;

    ring_slot();
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(1.0);
    expect_true({ring_out_valid, ring_out_write, ring_out_done, ring_out_hops, ring_out_addr, ring_out_data} == '0,
                "ring stage clears two edges after ring_rst_n");
    ring_cycles(low_cycles);
    ring_slot();
    ring_rst_n = 1'b1;
    tag_ignored = ring_post(access(1'b0, ADDR_ID, $urandom));
    tag_first = ring_post(access(1'b0, ADDR_TAP_MASK, $urandom));
    ring_wait(tag_ignored, response, sample_cycle);
    expect_true(response == '0, "packet in the last reset cycle is dropped");
    ring_wait(tag_first, response, sample_cycle);
    expect_true(response == packet_t'{1'b1, 1'b0, 1'b1, 6'd0, ADDR_TAP_MASK, 32'hFFFF_FFFF},
                $sformatf("first packet after ring reset returned %h", response));
    expect_register(ADDR_POWER_CTRL, 32'd1);
    expect_register(ADDR_ID, ID_VALUE);
  endtask

  task automatic run_ring_reset();
    default_traffic();
    ring_write_only(ADDR_TAP_MASK, 32'h5A5A_0FF0);
    traffic(300);
    ring_reset_pulse(1);
    wait_state(ON, 100);
    wait_running(2000);
    traffic(400);
    expect_true(eb_out_valid != '0 && wb_out_valid != '0, "traffic resumes after ring reset");

    ring_write_only(ADDR_TAP_MASK, 32'h0F0F_F0F0);
    traffic(100);
    ring_reset_pulse(6);
    wait_state(ON, 100);
    wait_running(2000);
    traffic(400);

    // ring reset with the rail off
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF, 100);
    ring_cycles(5);
    ring_reset_pulse(2);
    wait_state(ON, 100);
    wait_running(2000);
    traffic(400);
  endtask

  // RUN: POWER CYCLES

  task automatic power_up();
    ring_write_only(ADDR_POWER_CTRL, 32'd1);
    wait_state(ON, 200);
    wait_running(2000);
  endtask

  task automatic run_power();
    logic [31:0] status;
    default_traffic();
    traffic(300);

    // requested power cycle
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF, 100);
    ring_cycles(10);
    ring_read(ADDR_POWER_STATUS, status);
    expect_true(status == status_value(OFF, 1'b0, 1'b1, 1'b1, 1'b0), $sformatf("status when off %h", status));
    expect_true(wb_out_valid == '0 && wb_out_data == '0, "clamped west edge");
    power_up();
    ring_read(ADDR_POWER_STATUS, status);
    expect_true(status == status_value(ON, 1'b1, 1'b0, 1'b0, 1'b1), $sformatf("status when on %h", status));
    traffic(300);

    // off and on again inside the regulator lag
    for (int delay = 0; delay < 4; delay++) begin
      ring_write_only(ADDR_POWER_CTRL, 32'd0);
      wait_state(OFF_WAIT, 100);
      ring_cycles(delay);
      power_up();
      traffic(200);
    end

    // rail lost without a request
    rail_fault = 1'b1;
    wait_state(UP_WAIT, 100);
    ring_cycles(20);
    rail_fault = 1'b0;
    wait_state(ON, 200);
    wait_running(2000);
    traffic(200);

    // power-good glitches during power-up
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF, 100);
    ring_write_only(ADDR_POWER_CTRL, 32'd1);
    wait_count(UP_WAIT, 5'd5, 100);
    good_drop = 1'b1;
    ring_cycles(1);
    good_drop = 1'b0;
    wait_count(UP_RESET, 5'd3, 100);
    good_drop = 1'b1;
    ring_cycles(1);
    good_drop = 1'b0;
    wait_count(UP_RESET, 5'd6, 100);
    good_drop = 1'b1;
    ring_cycles(1);
    good_drop = 1'b0;
    wait_state(ON, 200);
    wait_running(2000);
    traffic(200);

    // request withdrawn during power-up
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF, 100);
    ring_write_only(ADDR_POWER_CTRL, 32'd1);
    wait_count(UP_WAIT, 5'd4, 100);
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF, 100);
    ring_write_only(ADDR_POWER_CTRL, 32'd1);
    wait_count(UP_RESET, 5'd2, 100);
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF_WAIT, 100);
    power_up();
    traffic(300);

    // power-good glitch while on
    good_drop = 1'b1;
    ring_cycles(2);
    good_drop = 1'b0;
    wait_state(ON, 200);
    wait_running(2000);
    traffic(200);
  endtask

  // RUN: RING STAGE AND TAP MASK

  logic [31:0] valid_history [64];
  logic [31:0] data_history [64];
  int          history_hop = 0;

  always @(negedge clk) begin
    valid_history[cycle % 64] <= tap_rd0_valid;
    data_history[cycle % 64] <= tap_rd0_data[32*history_hop +: 32];
  end

  task automatic mask_switch(input int hop, input logic [31:0] mask);
    int          sample_cycle;
    logic [31:0] old_mask;
    logic [31:0] before_rd0;
    logic [31:0] before_data;

    old_mask = model_tap_mask;
    ring_write(ADDR_TAP_MASK, mask, sample_cycle);
    // requests sampled at the sixth clk edge after the ring edge see the new mask
    expect_true(valid_history[(sample_cycle + 6) % 64] == old_mask,
                $sformatf("operand valid %h before the mask switch, mask %h", valid_history[(sample_cycle + 6) % 64], old_mask));
    expect_true(valid_history[(sample_cycle + 7) % 64] == mask,
                $sformatf("operand valid %h after the mask switch, mask %h", valid_history[(sample_cycle + 7) % 64], mask));
    before_data = data_history[(sample_cycle + 6) % 64];
    if (!mask[hop])
      expect_true(data_history[(sample_cycle + 8) % 64] == before_data, "operand data holds at a masked hop");
  endtask

  task automatic run_ring();
    packet_t     response;
    int          sample_cycle;
    logic [31:0] value;
    int          hop;

    default_traffic();
    traffic(100);

    // registers
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_TAP_MASK, 32'hFFFF_FFFF);
    expect_register(ADDR_POWER_CTRL, 32'd1);
    expect_register(ADDR_POWER_STATUS, status_value(ON, 1'b1, 1'b0, 1'b0, 1'b1));
    for (int addr = 4; addr < 16; addr++) begin
      ring_write_only(4'(addr), $urandom);
      expect_register(4'(addr), 32'd0);
    end
    ring_write_only(ADDR_ID, 32'h1234_5678);
    expect_register(ADDR_ID, ID_VALUE);
    ring_write_only(ADDR_POWER_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_POWER_STATUS, status_value(ON, 1'b1, 1'b0, 1'b0, 1'b1));
    ring_write_only(ADDR_POWER_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_POWER_CTRL, 32'd1);
    ring_write_only(ADDR_POWER_CTRL, 32'h8000_0003);
    expect_register(ADDR_POWER_CTRL, 32'd1);
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      ring_write_only(ADDR_TAP_MASK, value);
      expect_register(ADDR_TAP_MASK, value);
    end
    ring_write_only(ADDR_TAP_MASK, 32'hFFFF_FFFF);

    // packets that are not for this stage
    for (int i = 0; i < 20; i++) begin
      packet_t packet;
      packet_t expected;
      packet = {13'($urandom), $urandom};
      packet.valid = 1'b1;
      packet.done = 1'b1;
      ring_wait(ring_post(packet), response, sample_cycle);
      expect_true(response == packet, $sformatf("done packet %h returned %h", packet, response));
      packet = {13'($urandom), $urandom};
      packet.valid = 1'b0;
      ring_wait(ring_post(packet), response, sample_cycle);
      expect_true(response == packet, $sformatf("invalid slot %h returned %h", packet, response));
      packet = {13'($urandom), $urandom};
      packet.valid = 1'b1;
      packet.done = 1'b0;
      packet.hops = 6'(1 + 3 * i);
      expected = packet;
      expected.hops = packet.hops - 6'd1;
      ring_wait(ring_post(packet), response, sample_cycle);
      expect_true(response == expected, $sformatf("packet %h for a later stage returned %h", packet, response));
    end
    ring_wait(ring_post(packet_t'{1'b1, 1'b0, 1'b0, 6'd63, ADDR_ID, 32'd0}), response, sample_cycle);
    expect_true(response == packet_t'{1'b1, 1'b0, 1'b0, 6'd62, ADDR_ID, 32'd0}, "hop count 63");

    // done or invalid writes leave the registers alone
    ring_wait(ring_post('{1'b1, 1'b1, 1'b1, 6'd0, ADDR_TAP_MASK, 32'd0}), response, sample_cycle);
    ring_wait(ring_post('{1'b0, 1'b1, 1'b0, 6'd0, ADDR_TAP_MASK, 32'd0}), response, sample_cycle);
    ring_wait(ring_post('{1'b1, 1'b1, 1'b0, 6'd1, ADDR_TAP_MASK, 32'd0}), response, sample_cycle);
    ring_wait(ring_post('{1'b1, 1'b1, 1'b1, 6'd0, ADDR_POWER_CTRL, 32'd0}), response, sample_cycle);
    ring_wait(ring_post('{1'b0, 1'b1, 1'b0, 6'd0, ADDR_POWER_CTRL, 32'd0}), response, sample_cycle);
    expect_register(ADDR_TAP_MASK, 32'hFFFF_FFFF);
    expect_register(ADDR_POWER_CTRL, 32'd1);

    // tap mask switch at hops that are reading
    valid_percent = 100;
    read_percent = 100;
    write_percent = 50;
    traffic(100);
    for (int i = 0; i < 6; i++) begin
      hop = (i == 0) ? 0 : (i == 1) ? HOPS - 1 : $urandom_range(1, HOPS - 2);
      history_hop = hop;
      traffic(40);
      mask_switch(hop, ~(32'd1 << hop));
      traffic(20);
      mask_switch(hop, 32'hFFFF_FFFF);
    end

    // back-to-back mask writes are applied in order
    begin
      int tag_first;
      int tag_second;
      int cycle_first;
      int cycle_second;
      tag_first = ring_post(access(1'b1, ADDR_TAP_MASK, 32'hFFFF_0000));
      tag_second = ring_post(access(1'b1, ADDR_TAP_MASK, 32'h0000_FFFF));
      ring_wait(tag_first, response, cycle_first);
      ring_wait(tag_second, response, cycle_second);
      traffic(10);
      expect_true(valid_history[(cycle_first + 7) % 64] == 32'hFFFF_0000, "first of two mask writes");
      expect_true(valid_history[(cycle_second + 7) % 64] == 32'h0000_FFFF, "second of two mask writes");
    end
    ring_write_only(ADDR_TAP_MASK, 32'hFFFF_FFFF);

    // random masks under random traffic
    default_traffic();
    hot_percent = 40;
    mask_write_percent = 50;
    traffic(1500);
    mask_write_percent = 0;
    ring_write_only(ADDR_TAP_MASK, 32'hFFFF_FFFF);
    traffic(100);
  endtask

  // RUN: RESET RIGHT AFTER READS

  task automatic run_read_reset();
    int start;
    int low_cycles;
    int ring_edge_cycle;

    valid_percent = 100;
    read_percent = 100;
    write_percent = 50;
    traffic(200);

    // fabric reset
    low_cycles = 5;
    at_cycle(cycle + 1);
    start = cycle + 1;
    rst_n = 1'b0;
    at_cycle(start + 3);
    expect_true(tap_rd0_valid == '1 && tap_rd1_valid == '1, "operands valid before reset takes effect");
    for (int c = start + 4; c <= start + low_cycles + 37; c++) begin
      at_cycle(c);
      expect_true(tap_rd0_valid == '0 && tap_rd1_valid == '0, $sformatf("operand valid at reset cycle %0d", c - start));
      if (c == start + low_cycles - 1)
        rst_n = 1'b1;
    end
    at_cycle(start + low_cycles + 38);
    expect_true(tap_rd0_valid != '0, "reads return valid words after reset");
    traffic(200);

    // sequencer reset after ring_rst_n
    ring_slot();
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_edge_cycle = cycle;
    at_cycle(ring_edge_cycle + 4);
    expect_true(tap_rd0_valid == '1 && tap_rd1_valid == '1, "operands valid before the sequencer reset takes effect");
    at_cycle(ring_edge_cycle + 5);
    expect_true(tap_rd0_valid == '0 && tap_rd1_valid == '0, "operand valid cleared by the sequencer reset");
    ring_slot();
    ring_rst_n = 1'b1;
    while (!(model_fabric_reset_known && !model_fabric_reset)) begin
      at_cycle(cycle + 1);
      expect_true(tap_rd0_valid == '0 && tap_rd1_valid == '0, "operand valid while the sequencer holds reset");
    end
    traffic(300);

    // power cycle right after reads
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF, 100);
    power_up();
    traffic(300);
  endtask

  // RUN: SHARED RAIL AND TEST MODE

  task automatic run_shared_rail();
    logic [31:0] status;
    default_traffic();
    traffic(200);

    rail_shared = 1'b1;
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF_WAIT, 100);
    ring_cycles(30);
    expect_true(model_state == OFF_WAIT && rail_on, "rail held by another section");
    ring_read(ADDR_POWER_STATUS, status);
    expect_true(status == status_value(OFF_WAIT, 1'b1, 1'b1, 1'b1, 1'b0), $sformatf("status %h", status));
    power_up();
    traffic(300);
    expect_true(eb_out_valid != '0 && wb_out_valid != '0, "traffic resumes without ring reset");
    rail_shared = 1'b0;

    // test mode holds the rail on and releases the fabric
    ring_write_only(ADDR_POWER_CTRL, 32'd0);
    wait_state(OFF, 100);
    ring_cycles(5);
    ring_reads = 1'b0;
    at_cycle(cycle + 3);
    test_mode = 1'b1;
    traffic(600);
    expect_true(pwr_sw_enable && rail_on, "test mode holds the rail on");
    expect_true(eb_out_valid != '0 && wb_out_valid != '0, "fabric runs unclamped in test mode");
    at_cycle(cycle + 3);
    test_mode = 1'b0;
    ring_reads = 1'b1;
    ring_cycles(20);
    power_up();
    traffic(300);
  endtask

  // MAIN

  initial begin
    int test_code;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    case (test)
      "workload":     ring_phase = 0.30;
      "taps":         ring_phase = 0.20;
      "fabric_reset": ring_phase = 0.80;
      "ring_reset":   ring_phase = 0.35;
      "power":        ring_phase = 0.25;
      "ring":         ring_phase = 0.65;
      "read_reset":   ring_phase = 0.15;
      "shared_rail":  ring_phase = 0.85;
      default:        ring_phase = 0.30;
    endcase
    if (seed % 2 == 0)
      ring_phase += 0.5;
    if (ring_phase >= 1.0)
      ring_phase -= 1.0;
    void'($value$plusargs("ring_phase=%f", ring_phase));
    if (test == "power" && seed % 2 == 0) begin
      rail_on_delay = 3;
      rail_off_delay = 2;
      good_on_lag = 5;
      good_off_lag = 8;
    end
    test_code = 0;
    for (int i = 0; i < test.len(); i++)
      test_code = test_code * 31 + int'(test[i]);
    void'($urandom(test_code + seed));
    $display("run test=%s seed=%0d period %.3f ns, ring edges at %.2f of the clk cycle", test, seed, period_ns,
             ring_phase);

    drive_clk_inputs();
    {ring_in_valid, ring_in_write, ring_in_done, ring_in_hops, ring_in_addr, ring_in_data} = ring_filler();

    // Ring edges sit at a fixed fraction of the clk cycle, away from both clk edges, and inputs change on falling
    // edges, so every crossing resolves at the same clk edge in any simulator.
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * (20.5 + ring_phase));
        forever begin
          ring_clk = 1'b1;
          #5.0;
          ring_clk = 1'b0;
          #5.0;
        end
      end
      begin
        #(watchdog_ns * 1.0);
        $display("BENCH FAIL: watchdog at %0t", $time);
        $finish;
      end
    join_none

    start_up();
    case (test)
      "workload":     run_workload();
      "taps":         run_taps();
      "fabric_reset": run_fabric_reset();
      "ring_reset":   run_ring_reset();
      "power":        run_power();
      "ring":         run_ring();
      "read_reset":   run_read_reset();
      "shared_rail":  run_shared_rail();
      default:        report_error({"unknown test ", test});
    endcase

    $display("collisions: same stream read twice %0d, read and write of one stream %0d, neighbour writes %0d, write over an arriving word %0d, masked requests %0d, requests in reset %0d",
             same_reads, read_write_same, neighbour_writes, write_over_arrival, masked_requests, reset_requests);
    if (test == "taps")
      expect_true(same_reads > 0 && read_write_same > 0 && neighbour_writes > 0 && write_over_arrival > 0 &&
                  masked_requests > 0 && reset_requests > 0, "every collision case was reached");
    expect_true(checked_eb > 0 && checked_wb > 0, "stream outputs were compared");
    expect_true(checked_operand_valid > 0 && checked_operand_data > 0, "operands were compared");
    expect_true(checked_ring > 0 && checked_ring_data > 0 && checked_enable > 0, "ring outputs were compared");
    $display("compared: eb_out %0d, wb_out %0d, operand valid %0d, operand data %0d, ring %0d, ring data %0d, enable %0d",
             checked_eb, checked_wb, checked_operand_valid, checked_operand_data, checked_ring, checked_ring_data,
             checked_enable);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
