`timescale 1ns/1ps

module snoop_filter_tb;

  localparam int WAYS = 12;
  localparam int LOCATIONS = 8192;
  localparam int HISTORY = 4;
  localparam int QUEUE = 1024;
  localparam int SLOTS = 64;
  localparam int LOG_SIZE = 4096;
  localparam int DONE_SIZE = 1024;
  localparam int BEATS = 256;
  localparam int MESH_LATENCY = 7;
  localparam int SNOOP_LATENCY = 6;

  // an owner or waiter freed by a notice gives its output within this many cycles of it
  localparam int REPLAY_BOUND = 30;

  localparam int ANY = -1;
  localparam int MISS = 0;
  localparam int HIT_SHARED = 1;
  localparam int HIT_EXCLUSIVE = 2;
  localparam int ERROR = 3;

  localparam int INVALIDATE = 0;
  localparam int DOWNGRADE = 1;
  localparam int BACK_INVALIDATE = 2;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] INJECT_ADDRESS = 12'h00c;
  localparam logic [11:0] CORRECTED_ADDRESS = 12'h010;
  localparam logic [11:0] UNCORRECTABLE_ADDRESS = 12'h014;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h018;
  localparam logic [11:0] LOG_ADDRESS = 12'h01c;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  logic snoop_valid;
  logic snoop_ready;
  logic [45:0] snoop_addr;
  logic snoop_invalidate;
  logic [7:0] snoop_id;
  logic response_valid;
  logic response_ready;
  logic [7:0] response_id;
  logic [1:0] response_status;

  logic update_valid;
  logic update_ready;
  logic update_evict;
  logic [45:0] update_addr;
  logic [3:0] update_vindex;
  logic [2:0] update_way;
  logic update_exclusive;

  logic command_valid;
  logic command_ready;
  logic [1:0] command_op;
  logic [9:0] command_set;
  logic [2:0] command_way;
  logic [45:0] command_addr;
  logic [4:0] command_id;
  logic notice_valid;
  logic notice_ready;
  logic [45:0] notice_addr;
  logic [4:0] notice_id;

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  snoop_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_addr(snoop_addr),
    .snoop_invalidate(snoop_invalidate),
    .snoop_id(snoop_id),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response_id(response_id),
    .response_status(response_status),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_evict(update_evict),
    .update_addr(update_addr),
    .update_vindex(update_vindex),
    .update_way(update_way),
    .update_exclusive(update_exclusive),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_op(command_op),
    .command_set(command_set),
    .command_way(command_way),
    .command_addr(command_addr),
    .command_id(command_id),
    .notice_valid(notice_valid),
    .notice_ready(notice_ready),
    .notice_addr(notice_addr),
    .notice_id(notice_id),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // run control
  string test_name;
  int seed = 1;
  real clk_period = 1.25;
  real hclk_period = 5.0;
  real hclk_offset = 0.3;
  real watchdog_ns = 400000.0;
  int max_errors = 1;
  bit trace = 1'b0;
  int errors = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // clock domain state
  int cycle = 0;
  int reset_edges = 0;
  bit started = 1'b0;
  bit filter_up = 1'b0;
  int init_edges = 0;
  bit seen_snoop_ready = 1'b0;
  bit seen_update_ready = 1'b0;
  bit seen_notice_ready = 1'b0;
  int snoop_ready_cycle = 0;
  int update_ready_cycle = 0;
  int epoch = 0;
  bit previous_usable = 1'b0;
  logic previous_response_valid;
  logic previous_response_ready;
  logic [7:0] previous_response_id;
  logic [1:0] previous_response_status;
  logic previous_command_valid;
  logic previous_command_ready;
  logic [1:0] previous_command_op;
  logic [9:0] previous_command_set;
  logic [2:0] previous_command_way;
  logic [45:0] previous_command_addr;
  logic [4:0] previous_command_id;

  // snoops by identifier, state 0 free, 1 queued, 2 accepted, 3 answered
  int id_state [0:255];
  logic [45:0] id_addr [0:255];
  bit id_invalidate [0:255];
  int id_expect [0:255];
  bit id_fresh [0:255];
  int id_accept [0:255];
  int id_status [0:255];
  int id_answer [0:255];
  int next_id = 0;
  int live_count = 0;
  int snoop_queue_id [0:QUEUE-1];
  int snoop_head = 0;
  int snoop_tail = 0;
  int snoops_accepted = 0;
  int responses_taken = 0;

  // update queue
  bit update_queue_evict [0:QUEUE-1];
  bit update_queue_in_place [0:QUEUE-1];
  logic [45:0] update_queue_addr [0:QUEUE-1];
  int update_queue_location [0:QUEUE-1];
  bit update_queue_exclusive [0:QUEUE-1];
  int update_queue_accept [0:QUEUE-1];
  int update_head = 0;
  int update_tail = 0;
  int updates_accepted = 0;

  // l2 model
  bit loc_valid [0:LOCATIONS-1];
  bit loc_pending [0:LOCATIONS-1];
  logic [45:0] loc_addr [0:LOCATIONS-1];
  bit loc_exclusive [0:LOCATIONS-1];
  int loc_fill [0:LOCATIONS-1];
  int loc_state [0:LOCATIONS-1];
  logic [45:0] history_addr [0:LOCATIONS*HISTORY-1];
  bit history_valid [0:LOCATIONS*HISTORY-1];
  int history_next [0:LOCATIONS-1];

  // commands held by the l2 model until their notices
  bit slot_valid [0:SLOTS-1];
  logic [45:0] slot_addr [0:SLOTS-1];
  int slot_op [0:SLOTS-1];
  int slot_location [0:SLOTS-1];
  int slot_id [0:SLOTS-1];
  int slot_due [0:SLOTS-1];
  bit slot_hold [0:SLOTS-1];
  int slot_epoch [0:SLOTS-1];
  int slot_issue [0:SLOTS-1];
  int slot_command [0:SLOTS-1];
  int slots_used = 0;
  int notice_slot = -1;
  bit command_busy [0:31];

  // command log
  int command_total = 0;
  int log_op [0:LOG_SIZE-1];
  logic [45:0] log_addr [0:LOG_SIZE-1];
  int log_location [0:LOG_SIZE-1];
  int log_cycle [0:LOG_SIZE-1];
  int log_notice [0:LOG_SIZE-1];
  int log_id [0:LOG_SIZE-1];

  // noticed commands that an owner response must claim
  bit done_valid [0:DONE_SIZE-1];
  bit done_used [0:DONE_SIZE-1];
  logic [45:0] done_addr [0:DONE_SIZE-1];
  int done_op [0:DONE_SIZE-1];
  int done_issue [0:DONE_SIZE-1];
  bit done_exclusive [0:DONE_SIZE-1];
  int done_state [0:DONE_SIZE-1];
  int done_total = 0;

  // traffic and port policies
  int response_ready_percent = 100;
  bit response_ready_low = 1'b0;
  int command_ready_percent = 100;
  bit command_ready_low = 1'b0;
  int notice_min = 10;
  int notice_max = 20;
  bit notice_hold = 1'b0;
  bit hold_stale = 1'b0;
  bit traffic_snoops = 1'b0;
  bit traffic_updates = 1'b0;
  int traffic_hit_percent = 10;
  int traffic_invalidate_percent = 50;
  int traffic_locations = LOCATIONS;
  logic [3:0] traffic_banks = 4'hf;
  int refill_location = -1;
  bit preload = 1'b0;
  int preload_next = 0;
  bit update_ready_watch = 1'b0;
  int update_ready_low_cycles = 0;
  int update_stall_cycles = 0;
  bit error_set [0:1023];
  bit error_known [0:1023];
  int error_since [0:1023];
  int follow_update = -1;
  logic [45:0] follow_addr;
  bit follow_invalidate;
  int follow_expect;
  int follow_id = -1;
  logic [33:0] line_counter = 34'd1;
  bit reset_noise = 1'b0;
  bit fault_armed = 1'b0;

  // ahb master
  bit beat_select [0:BEATS-1];
  logic [1:0] beat_trans [0:BEATS-1];
  bit beat_write [0:BEATS-1];
  logic [11:0] beat_addr [0:BEATS-1];
  logic [2:0] beat_size [0:BEATS-1];
  logic [31:0] beat_data [0:BEATS-1];
  int beat_wait [0:BEATS-1];
  bit beat_on_release [0:BEATS-1];
  logic [31:0] beat_rdata [0:BEATS-1];
  int beat_tail = 0;
  int beat_issued = 0;
  int beat_done = 0;
  int address_beat = -1;
  int data_beat = -1;
  int wait_left = 0;
  int hcycle = 0;
  bit hreset_hold = 1'b1;
  logic hreset_line;
  bit hreset_seen = 1'b0;
  int hreset_low_edges = 0;

  assign hresetn = hreset_line & !hreset_hold;

  function automatic void fail(input string reason);
    errors = errors + 1;
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    if (errors >= max_errors) $fatal(1, "stopping after %0d failures", errors);
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] value;
    value = random32() % (high - low + 1);
    return low + value;
  endfunction

  // addresses
  function automatic logic [45:0] new_line(input int bank, input int set);
    logic [45:0] address;
    address = {2'b10, line_counter, set[7:0], bank[1:0]};
    line_counter = line_counter + 1;
    return address;
  endfunction

  function automatic logic [45:0] absent_line(input int bank, input int set);
    logic [45:0] address;
    address = {2'b11, line_counter, set[7:0], bank[1:0]};
    line_counter = line_counter + 1;
    return address;
  endfunction

  function automatic int location_of(input logic [45:0] address, input int vindex, input int way);
    return ((((vindex & 15) << 6) | address[5:0]) << 3) | (way & 7);
  endfunction

  function automatic int data_position(input int data_bit);
    int position;
    int count;
    int found;
    count = 0;
    found = 0;
    for (position = 3; position < 52; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_bit) found = position;
        count = count + 1;
      end
    end
    return found;
  endfunction

  // l2 model
  function automatic void history_add(input int location, input logic [45:0] address);
    int index;
    index = location * HISTORY + history_next[location];
    history_addr[index] = address;
    history_valid[index] = 1'b1;
    history_next[location] = (history_next[location] + 1) % HISTORY;
  endfunction

  function automatic bit in_history(input int location, input logic [45:0] address);
    int k;
    bit found;
    found = 1'b0;
    for (k = 0; k < HISTORY; k++)
      if (history_valid[location * HISTORY + k] && history_addr[location * HISTORY + k] == address) found = 1'b1;
    return found;
  endfunction

  function automatic void queue_update(input bit evict, input bit in_place, input logic [45:0] address,
                                       input int location, input bit exclusive);
    int index;
    index = update_tail % QUEUE;
    update_queue_evict[index] = evict;
    update_queue_in_place[index] = in_place;
    update_queue_addr[index] = address;
    update_queue_location[index] = location;
    update_queue_exclusive[index] = exclusive;
    update_queue_accept[index] = 0;
    update_tail = update_tail + 1;
  endfunction

  function automatic void l2_new_fill(input int location, input logic [45:0] address, input bit exclusive);
    loc_valid[location] = 1'b1;
    loc_pending[location] = 1'b1;
    loc_addr[location] = address;
    loc_exclusive[location] = exclusive;
    queue_update(1'b0, 1'b0, address, location, exclusive);
  endfunction

  function automatic void l2_evict(input int location);
    if (loc_valid[location] && !loc_pending[location]) begin
      queue_update(1'b1, 1'b0, loc_addr[location], location, 1'b0);
      loc_valid[location] = 1'b0;
    end
  endfunction

  function automatic void l2_state_fill(input int location, input bit exclusive);
    queue_update(1'b0, 1'b1, loc_addr[location], location, exclusive);
  endfunction

  function automatic int fill_at(input logic [45:0] address, input int vindex, input int way, input bit exclusive);
    int location;
    location = location_of(address, vindex, way);
    if (loc_valid[location] && loc_addr[location] == address) begin
      l2_state_fill(location, exclusive);
    end else begin
      if (loc_valid[location]) l2_evict(location);
      l2_new_fill(location, address, exclusive);
    end
    return location;
  endfunction

  function automatic int free_location(input logic [45:0] address);
    int start;
    int step;
    int location;
    int found;
    found = -1;
    start = random_range(0, 127);
    for (step = 0; step < 128; step++) begin
      location = location_of(address, ((start + step) >> 3) & 15, (start + step) & 7);
      if (found < 0 && !loc_valid[location] && !loc_pending[location]) found = location;
    end
    if (found < 0) begin
      fail("bench: no free L2 location");
      found = 0;
    end
    return found;
  endfunction

  function automatic int fill_line(input logic [45:0] address, input bit exclusive);
    int location;
    location = free_location(address);
    return fill_at(address, (location >> 9) & 15, location & 7, exclusive);
  endfunction

  function automatic int held_location(input logic [45:0] address);
    int vindex;
    int way;
    int location;
    int found;
    found = -1;
    for (vindex = 0; vindex < 16; vindex++)
      for (way = 0; way < 8; way++) begin
        location = location_of(address, vindex, way);
        if (found < 0 && loc_valid[location] && !loc_pending[location] && loc_addr[location] == address) found = location;
      end
    return found;
  endfunction

  // {held since before cycle "since", exclusive since before it}
  function automatic logic [1:0] l2_lookup(input logic [45:0] address, input int since);
    int vindex;
    int way;
    int location;
    bit held;
    bit exclusive;
    held = 1'b0;
    exclusive = 1'b0;
    for (vindex = 0; vindex < 16; vindex++)
      for (way = 0; way < 8; way++) begin
        location = location_of(address, vindex, way);
        if (loc_valid[location] && !loc_pending[location] && loc_addr[location] == address && loc_fill[location] < since) begin
          held = 1'b1;
          if (loc_exclusive[location] && loc_state[location] < since) exclusive = 1'b1;
        end
      end
    return {held, exclusive};
  endfunction

  // snoops
  function automatic int push_snoop(input logic [45:0] address, input bit invalidate, input int expect_status);
    int id;
    int count;
    id = -1;
    for (count = 0; count < 256; count++) begin
      if (id < 0 && (id_state[next_id] == 0 || id_state[next_id] == 3)) id = next_id;
      next_id = (next_id + 1) % 256;
    end
    if (id < 0) begin
      fail("bench: no free snoop identifier");
      return 0;
    end
    next_id = (id + 1) % 256;
    id_state[id] = 1;
    id_addr[id] = address;
    id_invalidate[id] = invalidate;
    id_expect[id] = expect_status;
    id_fresh[id] = (address[45:44] == 2'b11);
    id_status[id] = -1;
    id_answer[id] = 0;
    id_accept[id] = 0;
    snoop_queue_id[snoop_tail % QUEUE] = id;
    snoop_tail = snoop_tail + 1;
    return id;
  endfunction

  function automatic bit snoop_for(input logic [45:0] address, input bit invalidate);
    int id;
    bit found;
    found = 1'b0;
    for (id = 0; id < 256; id++)
      if (id_state[id] == 2 && id_addr[id] == address && id_invalidate[id] == invalidate) found = 1'b1;
    return found;
  endfunction

  function automatic int claim_owner(input logic [45:0] address, input int op, input int accepted);
    int k;
    int index;
    int found;
    found = -1;
    for (k = 0; k < DONE_SIZE; k++) begin
      index = (done_total + k) % DONE_SIZE;
      if (found < 0 && done_valid[index] && !done_used[index] && done_addr[index] == address &&
          done_op[index] == op && done_issue[index] > accepted) found = index;
    end
    if (found >= 0) done_used[found] = 1'b1;
    return found;
  endfunction

  // traffic
  function automatic int traffic_location();
    int location;
    int tries;
    location = random_range(0, traffic_locations - 1);
    for (tries = 0; tries < 16; tries++)
      if (!traffic_banks[(location >> 3) & 3]) location = random_range(0, traffic_locations - 1);
    return location;
  endfunction

  function automatic logic [45:0] traffic_line(input int location);
    logic [31:0] upper;
    logic [31:0] lower;
    upper = random32();
    lower = random32();
    return {1'b0, upper[2:0], lower, upper[7:4], location[8:3]};
  endfunction

  function automatic void generate_update();
    int location;
    int tries;
    bit done;
    logic [45:0] line;
    logic [31:0] draw;
    done = 1'b0;
    if (refill_location >= 0) begin
      location = refill_location;
      refill_location = -1;
      if (!loc_valid[location] && !loc_pending[location]) begin
        line = traffic_line(location);
        draw = random32();
        l2_new_fill(location, line, draw[0]);
        done = 1'b1;
      end
    end
    for (tries = 0; tries < 8 && !done; tries++) begin
      location = traffic_location();
      if (!loc_pending[location] && traffic_banks[(location >> 3) & 3]) begin
        if (!loc_valid[location]) begin
          line = traffic_line(location);
          draw = random32();
          l2_new_fill(location, line, draw[0]);
        end else if (random_range(0, 99) < 5) begin
          l2_state_fill(location, !loc_exclusive[location]);
        end else begin
          l2_evict(location);
          refill_location = location;
        end
        done = 1'b1;
      end
    end
  endfunction

  function automatic void generate_snoop();
    int location;
    int tries;
    logic [45:0] address;
    logic [31:0] upper;
    logic [31:0] lower;
    bit found;
    bit invalidate;
    found = 1'b0;
    if (random_range(0, 99) < traffic_hit_percent) begin
      for (tries = 0; tries < 8 && !found; tries++) begin
        location = traffic_location();
        if (loc_valid[location] && !loc_pending[location] && traffic_banks[(location >> 3) & 3]) begin
          address = loc_addr[location];
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      upper = random32();
      lower = random32();
      address = {2'b11, upper[1:0], lower, upper[31:22]};
      for (tries = 0; tries < 16; tries++)
        if (!traffic_banks[address[1:0]]) address[1:0] = address[1:0] + 2'd1;
    end
    invalidate = random_range(0, 99) < traffic_invalidate_percent;
    void'(push_snoop(address, invalidate, ANY));
  endfunction

  // handshakes
  function automatic void take_response();
    int id;
    int status;
    logic [45:0] address;
    int accepted;
    bit held;
    bit exclusive;
    int owner;
    id = response_id;
    status = response_status;
    responses_taken = responses_taken + 1;
    if (trace) $display("%0d response id %0d status %0d line %h", cycle, id, status, id_addr[id]);
    if (id_state[id] != 2) begin
      fail($sformatf("response for snoop id %0d, which is not outstanding (state %0d)", id, id_state[id]));
      return;
    end
    address = id_addr[id];
    accepted = id_accept[id];
    {held, exclusive} = l2_lookup(address, accepted);
    if (status == ERROR && !error_set[address[9:0]])
      fail($sformatf("ERROR response for snoop id %0d line %h in a set without an uncorrectable entry", id, address));
    if (status != ERROR && error_known[address[9:0]] && accepted > error_since[address[9:0]])
      fail($sformatf("status %0d for snoop id %0d line %h in a set with an uncorrectable entry", status, id, address));

    // an error answer to a hit claims the noticed command
    if (status == ERROR) void'(claim_owner(address, id_invalidate[id] ? INVALIDATE : DOWNGRADE, accepted));
    if (status == MISS && held)
      fail($sformatf("MISS for snoop id %0d line %h, which the L2 has held since before the snoop (accepted at %0d)", id, address, accepted));
    if (id_fresh[id] && status != MISS && status != ERROR)
      fail($sformatf("status %0d for snoop id %0d of line %h, which was never filled", status, id, address));
    if (status == HIT_SHARED || status == HIT_EXCLUSIVE) begin
      if (id_invalidate[id]) begin
        owner = claim_owner(address, INVALIDATE, accepted);
        if (owner < 0)
          fail($sformatf("hit response to invalidate id %0d line %h without a noticed INVALIDATE", id, address));
        else if (status == HIT_SHARED && done_exclusive[owner] && done_state[owner] < accepted)
          fail($sformatf("HIT_SHARED to invalidate id %0d line %h, which the L2 held exclusive", id, address));
        if (held)
          fail($sformatf("the L2 still holds line %h after a hit response to invalidate id %0d", address, id));
      end else if (status == HIT_EXCLUSIVE) begin
        owner = claim_owner(address, DOWNGRADE, accepted);
        if (owner < 0)
          fail($sformatf("HIT_EXCLUSIVE to downgrade id %0d line %h without a noticed DOWNGRADE", id, address));
        if (exclusive)
          fail($sformatf("the L2 still holds line %h exclusive after HIT_EXCLUSIVE to downgrade id %0d", address, id));
      end else if (exclusive) begin
        fail($sformatf("HIT_SHARED to downgrade id %0d while the L2 holds line %h exclusive", id, address));
      end
    end
    if (id_expect[id] != ANY && status != id_expect[id])
      fail($sformatf("snoop id %0d line %h: status %0d, expected %0d", id, address, status, id_expect[id]));
    id_state[id] = 3;
    id_status[id] = status;
    id_answer[id] = cycle;
    live_count = live_count - 1;
  endfunction

  function automatic void take_command();
    int op;
    int id;
    int location;
    int slot;
    int k;
    int index;
    op = command_op;
    id = command_id;
    location = {command_set, command_way};
    if (trace) $display("%0d command op %0d id %0d line %h set %0d way %0d", cycle, op, id, command_addr, command_set, command_way);
    if (id >= 32) begin
      fail($sformatf("command_id %0d above 31", id));
    end else begin
      if ((op == BACK_INVALIDATE) != (id >= 16))
        fail($sformatf("command op %0d carries id %0d", op, id));
      if (command_busy[id])
        fail($sformatf("command_id %0d reused before its notice", id));
    end
    if (command_set[5:0] != command_addr[5:0])
      fail($sformatf("command_set %h does not match line %h", command_set, command_addr));
    if (!in_history(location, command_addr))
      fail($sformatf("command op %0d names L2 set %0d way %0d, which was never filled with line %h",
                     op, command_set, command_way, command_addr));
    if ((op == INVALIDATE || op == DOWNGRADE) && !snoop_for(command_addr, op == INVALIDATE))
      fail($sformatf("command op %0d for line %h without an outstanding snoop of that kind", op, command_addr));
    command_busy[id] = 1'b1;
    index = command_total % LOG_SIZE;
    log_op[index] = op;
    log_addr[index] = command_addr;
    log_location[index] = location;
    log_cycle[index] = cycle;
    log_notice[index] = 0;
    log_id[index] = id;
    slot = -1;
    for (k = 0; k < SLOTS; k++)
      if (slot < 0 && !slot_valid[k]) slot = k;
    if (slot < 0) begin
      fail("bench: L2 model command slots full");
      return;
    end
    slot_valid[slot] = 1'b1;
    slot_addr[slot] = command_addr;
    slot_op[slot] = op;
    slot_location[slot] = location;
    slot_id[slot] = id;
    slot_due[slot] = cycle + random_range(notice_min, notice_max);
    slot_hold[slot] = notice_hold;
    slot_epoch[slot] = epoch;
    slot_issue[slot] = cycle;
    slot_command[slot] = command_total;
    slots_used = slots_used + 1;
    command_total = command_total + 1;
  endfunction

  function automatic void take_notice();
    int slot;
    int location;
    bit found;
    bit exclusive;
    int state;
    int index;
    slot = notice_slot;
    if (slot < 0) begin
      fail("bench: notice taken without a command");
      return;
    end
    location = slot_location[slot];
    if (trace) $display("%0d notice id %0d line %h", cycle, slot_id[slot], slot_addr[slot]);
    found = loc_valid[location] && !loc_pending[location] && loc_addr[location] == slot_addr[slot];
    exclusive = found && loc_exclusive[location];
    state = loc_state[location];
    if (found) begin
      if (slot_op[slot] == DOWNGRADE) begin
        loc_exclusive[location] = 1'b0;
        loc_state[location] = cycle;
      end else begin
        loc_valid[location] = 1'b0;
      end
    end
    if (slot_epoch[slot] == epoch) begin
      command_busy[slot_id[slot]] = 1'b0;
      if (slot_op[slot] != BACK_INVALIDATE) begin
        index = done_total % DONE_SIZE;
        if (done_valid[index] && !done_used[index])
          fail($sformatf("no owner response for the command on line %h noticed at %0d", done_addr[index], done_issue[index]));
        done_valid[index] = 1'b1;
        done_used[index] = 1'b0;
        done_addr[index] = slot_addr[slot];
        done_op[index] = slot_op[slot];
        done_issue[index] = slot_issue[slot];
        done_exclusive[index] = exclusive;
        done_state[index] = state;
        done_total = done_total + 1;
      end
    end
    if (command_total - slot_command[slot] <= LOG_SIZE) log_notice[slot_command[slot] % LOG_SIZE] = cycle;
    slot_valid[slot] = 1'b0;
    slots_used = slots_used - 1;
    notice_slot = -1;
  endfunction

  function automatic void take_snoop();
    int id;
    id = snoop_queue_id[snoop_head % QUEUE];
    if (snoop_head == snoop_tail || snoop_id != id[7:0]) begin
      fail("bench: snoop queue out of step");
      return;
    end
    snoop_head = snoop_head + 1;
    if (trace) $display("%0d snoop id %0d line %h %s", cycle, id, id_addr[id], id_invalidate[id] ? "invalidate" : "downgrade");
    id_state[id] = 2;
    id_accept[id] = cycle;
    live_count = live_count + 1;
    snoops_accepted = snoops_accepted + 1;
  endfunction

  function automatic void take_update();
    int index;
    int location;
    logic [45:0] address;
    index = update_head % QUEUE;
    if (update_head == update_tail || update_addr != update_queue_addr[index]) begin
      fail("bench: update queue out of step");
      return;
    end
    update_head = update_head + 1;
    updates_accepted = updates_accepted + 1;
    update_queue_accept[index] = cycle;
    if (update_head - 1 == follow_update) begin
      follow_id = push_snoop(follow_addr, follow_invalidate, follow_expect);
      follow_update = -1;
    end
    location = update_queue_location[index];
    address = update_queue_addr[index];
    if (trace) $display("%0d %s line %h set %0d way %0d exclusive %0d", cycle, update_queue_evict[index] ? "evict" : "fill",
                        address, location >> 3, location & 7, update_queue_exclusive[index]);
    if (!update_queue_evict[index]) begin
      if (update_queue_in_place[index]) begin
        if (loc_valid[location] && !loc_pending[location] && loc_addr[location] == address) begin
          loc_exclusive[location] = update_queue_exclusive[index];
          loc_state[location] = cycle;
        end
      end else if (loc_pending[location] && loc_addr[location] == address) begin
        loc_pending[location] = 1'b0;
        loc_fill[location] = cycle;
        loc_state[location] = cycle;
        loc_exclusive[location] = update_queue_exclusive[index];
      end
      history_add(location, address);
    end
  endfunction

  // everything in flight is lost once the reset acts
  function automatic void flush_for_reset();
    int k;
    for (k = 0; k < 256; k++) id_state[k] = 0;
    live_count = 0;
    snoop_head = snoop_tail;
    update_head = update_tail;
    for (k = 0; k < LOCATIONS; k++) begin
      loc_valid[k] = 1'b0;
      loc_pending[k] = 1'b0;
      history_next[k] = 0;
    end
    for (k = 0; k < LOCATIONS * HISTORY; k++) history_valid[k] = 1'b0;
    for (k = 0; k < 32; k++) command_busy[k] = 1'b0;
    for (k = 0; k < DONE_SIZE; k++) done_valid[k] = 1'b0;
    for (k = 0; k < SLOTS; k++)
      if (slot_valid[k] && hold_stale) slot_hold[k] = 1'b1;
    for (k = 0; k < 1024; k++) begin
      error_set[k] = 1'b0;
      error_known[k] = 1'b0;
    end
    follow_update = -1;
    refill_location = -1;
    preload = 1'b0;
    epoch = epoch + 1;
  endfunction

  function automatic int open_slots();
    int k;
    int count;
    count = 0;
    for (k = 0; k < SLOTS; k++)
      if (slot_valid[k] && !slot_hold[k]) count = count + 1;
    return count;
  endfunction

  function automatic int pick_notice();
    int k;
    int found;
    found = -1;
    for (k = 0; k < SLOTS; k++)
      if (slot_valid[k] && !slot_hold[k] && slot_due[k] <= cycle && (found < 0 || slot_due[k] < slot_due[found])) found = k;
    return found;
  endfunction

  function automatic void clock_edge();
    bit usable;
    logic [45:0] line;
    logic [31:0] draw;
    if (!rst_n) reset_edges = reset_edges + 1;
    else reset_edges = 0;

    // reset and initialisation
    if (reset_edges >= 2) begin
      if (snoop_ready !== 1'b0 || update_ready !== 1'b0 || notice_ready !== 1'b0)
        fail("a ready is high while rst_n is low");
      if (response_valid !== 1'b0 || command_valid !== 1'b0)
        fail("response_valid or command_valid is high while rst_n is low");
    end
    if (started && !filter_up && reset_edges == 0) begin
      init_edges = init_edges + 1;
      if (init_edges <= 256 && (snoop_ready !== 1'b0 || update_ready !== 1'b0 || notice_ready !== 1'b0))
        fail($sformatf("a ready is not low %0d cycles after rst_n rose, before every set can be written", init_edges - 1));
      if (snoop_ready === 1'b1 && !seen_snoop_ready) begin
        seen_snoop_ready = 1'b1;
        snoop_ready_cycle = cycle;
      end
      if (update_ready === 1'b1 && !seen_update_ready) begin
        seen_update_ready = 1'b1;
        update_ready_cycle = cycle;
      end
      if (notice_ready === 1'b1) seen_notice_ready = 1'b1;
      if (!seen_snoop_ready && !seen_update_ready && !seen_notice_ready &&
          (response_valid !== 1'b0 || command_valid !== 1'b0))
        fail("response_valid or command_valid is high during initialisation");
      if (seen_snoop_ready && seen_update_ready && seen_notice_ready) begin
        filter_up = 1'b1;
      end else if (init_edges > 270) begin
        fail($sformatf("readies not up %0d cycles after rst_n was sampled high", init_edges - 1));
        filter_up = 1'b1;
      end
    end
    if (filter_up && reset_edges == 0 && notice_ready !== 1'b1)
      fail("notice_ready is low after initialisation");

    // channel rules
    usable = started && reset_edges == 0 && filter_up;
    if (usable && previous_usable) begin
      if (previous_response_valid && !previous_response_ready &&
          (response_valid !== 1'b1 || response_id !== previous_response_id || response_status !== previous_response_status))
        fail("response changed or dropped before it was taken");
      if (previous_command_valid && !previous_command_ready &&
          (command_valid !== 1'b1 || command_op !== previous_command_op || command_set !== previous_command_set ||
           command_way !== previous_command_way || command_addr !== previous_command_addr || command_id !== previous_command_id))
        fail("command changed or dropped before it was taken");
    end
    if (usable && command_valid === 1'b1 && command_op === 2'd3) fail("command_op 3 sent");
    if (usable && scan_out !== 8'd0) fail($sformatf("scan_out %h in functional mode", scan_out));
    if (usable && (response_valid === 1'bx || command_valid === 1'bx)) fail("an output valid is unknown");
    previous_usable = usable;
    previous_response_valid = response_valid;
    previous_response_ready = response_ready;
    previous_response_id = response_id;
    previous_response_status = response_status;
    previous_command_valid = command_valid;
    previous_command_ready = command_ready;
    previous_command_op = command_op;
    previous_command_set = command_set;
    previous_command_way = command_way;
    previous_command_addr = command_addr;
    previous_command_id = command_id;

    // transfers, taking responses before notices to catch an owner answered with its notice
    if (started && reset_edges < 2) begin
      if (response_valid === 1'b1 && response_ready === 1'b1) take_response();
      if (command_valid === 1'b1 && command_ready === 1'b1) take_command();
      if (notice_valid === 1'b1 && notice_ready === 1'b1) take_notice();
      if (snoop_valid === 1'b1 && snoop_ready === 1'b1) take_snoop();
      if (update_valid === 1'b1 && update_ready === 1'b1) take_update();
    end
    if (update_ready_watch && filter_up && update_ready !== 1'b1) update_ready_low_cycles = update_ready_low_cycles + 1;
    if (update_ready_watch && filter_up && update_valid === 1'b1 && update_ready !== 1'b1) update_stall_cycles = update_stall_cycles + 1;
    if (trace && filter_up && reset_edges == 0 && update_ready !== 1'b1)
      $display("%0d update_ready low, %0d commands open, %0d updates queued", cycle, slots_used, update_tail - update_head);

    if (reset_edges == 2) begin
      flush_for_reset();
      started = 1'b1;
      filter_up = 1'b0;
      init_edges = 0;
      seen_snoop_ready = 1'b0;
      seen_update_ready = 1'b0;
      seen_notice_ready = 1'b0;
    end

    // traffic
    if (filter_up && rst_n) begin
      if (preload && update_tail - update_head < 8) begin
        if (preload_next < traffic_locations) begin
          if (traffic_banks[(preload_next >> 3) & 3] && !loc_valid[preload_next] && !loc_pending[preload_next]) begin
            line = traffic_line(preload_next);
            draw = random32();
            l2_new_fill(preload_next, line, draw[0]);
          end
          preload_next = preload_next + 1;
        end else begin
          preload = 1'b0;
        end
      end
      if (traffic_updates && cycle % 2 == 0 && update_tail - update_head < 4) generate_update();
      if (traffic_snoops && snoop_tail - snoop_head < 2) generate_snoop();
    end
    if (notice_slot < 0) notice_slot = pick_notice();
  endfunction

  logic [31:0] noise [0:6];
  int response_draw;
  int command_draw;

  always @(posedge clk) begin
    cycle = cycle + 1;
    clock_edge();
    for (int k = 0; k < 7; k++) noise[k] = random32();
    response_draw = random_range(0, 99);
    command_draw = random_range(0, 99);

    if (snoop_head != snoop_tail) begin
      snoop_valid <= 1'b1;
      snoop_addr <= id_addr[snoop_queue_id[snoop_head % QUEUE]];
      snoop_invalidate <= id_invalidate[snoop_queue_id[snoop_head % QUEUE]];
      snoop_id <= snoop_queue_id[snoop_head % QUEUE];
    end else begin
      snoop_valid <= reset_noise && reset_edges > 2 ? noise[0][0] : 1'b0;
      snoop_addr <= {noise[1], noise[2]};
      snoop_invalidate <= noise[0][1];
      snoop_id <= noise[0][15:8];
    end

    if (update_head != update_tail) begin
      update_valid <= 1'b1;
      update_evict <= update_queue_evict[update_head % QUEUE];
      update_addr <= update_queue_addr[update_head % QUEUE];
      update_vindex <= update_queue_location[update_head % QUEUE] >> 9;
      update_way <= update_queue_location[update_head % QUEUE];
      update_exclusive <= update_queue_evict[update_head % QUEUE] ? noise[0][2] : update_queue_exclusive[update_head % QUEUE];
    end else begin
      update_valid <= reset_noise && reset_edges > 2 ? noise[0][3] : 1'b0;
      update_evict <= noise[0][4];
      update_addr <= {noise[3], noise[4]};
      update_vindex <= noise[0][19:16];
      update_way <= noise[0][22:20];
      update_exclusive <= noise[0][5];
    end

    if (notice_slot >= 0) begin
      notice_valid <= 1'b1;
      notice_addr <= slot_addr[notice_slot];
      notice_id <= slot_id[notice_slot];
    end else begin
      notice_valid <= reset_noise && reset_edges > 2 ? noise[0][6] : 1'b0;
      notice_addr <= {noise[5], noise[6]};
      notice_id <= noise[0][28:24];
    end

    response_ready <= !response_ready_low && response_draw < response_ready_percent;
    command_ready <= !command_ready_low && command_draw < command_ready_percent;
  end

  // ahb master
  function automatic void hclk_edge();
    int index;
    if (hreset_seen && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("AHB hreadyout %b hresp %b", hreadyout, hresp));
    if (hreset_seen && hrdata !== 32'd0 && (data_beat < 0 || beat_write[data_beat % BEATS]))
      fail($sformatf("hrdata %h outside the data phase of a read", hrdata));
    if (hresetn === 1'b0) begin
      hreset_seen = 1'b1;
      hreset_low_edges = hreset_low_edges + 1;
    end
    if (data_beat >= 0) begin
      beat_rdata[data_beat % BEATS] = hrdata;
      beat_done = data_beat + 1;
      data_beat = -1;
    end
    if (address_beat >= 0) begin
      if (hready) begin
        index = address_beat % BEATS;
        if (beat_select[index] && beat_trans[index][1]) data_beat = address_beat;
        else beat_done = address_beat + 1;
        address_beat = -1;
      end else begin
        wait_left = wait_left - 1;
      end
    end
    if (address_beat < 0 && beat_issued < beat_tail) begin
      index = beat_issued % BEATS;
      if (!beat_on_release[index] || (hreset_line === 1'b0 && !hreset_hold)) begin
        address_beat = beat_issued;
        beat_issued = beat_issued + 1;
        wait_left = beat_wait[index];
      end
    end
  endfunction

  logic [31:0] hnoise [0:2];

  always @(posedge hclk) begin
    hcycle = hcycle + 1;
    hclk_edge();
    for (int k = 0; k < 3; k++) hnoise[k] = random32();
    hreset_line <= !hreset_hold;
    if (address_beat >= 0) begin
      hsel <= beat_select[address_beat % BEATS];
      htrans <= beat_trans[address_beat % BEATS];
      hwrite <= beat_write[address_beat % BEATS];
      haddr <= beat_addr[address_beat % BEATS];
      hsize <= beat_size[address_beat % BEATS];
      hready <= wait_left > 0 ? 1'b0 : 1'b1;
    end else begin
      hsel <= hnoise[0][0];
      htrans <= IDLE;
      hwrite <= hnoise[0][1];
      haddr <= hnoise[1];
      hsize <= 3'd2;
      hready <= 1'b1;
    end
    hburst <= hnoise[0][6:4];
    hprot <= hnoise[0][11:8];
    hwdata <= data_beat >= 0 && beat_write[data_beat % BEATS] ? beat_data[data_beat % BEATS] : hnoise[2];
  end

  // edge times for placing hclk against clk
  longint clk_rise_ps = 0;
  longint clk_step_ps = 0;
  longint hclk_rise_ps = 0;
  longint hclk_step_ps = 0;

  // a real variable in between, since Verilator scales $realtime * 1000.0 from whole nanoseconds
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk) begin
    clk_step_ps = now_ps() - clk_rise_ps;
    clk_rise_ps = now_ps();
  end

  always @(posedge hclk) begin
    hclk_step_ps = now_ps() - hclk_rise_ps;
    hclk_rise_ps = now_ps();
  end

  longint hreset_rise_ps = 0;

  always @(posedge hresetn) hreset_rise_ps = now_ps();

  // sequencing tasks
  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic htick(input int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic int ahb_push(input bit select, input logic [1:0] trans, input bit write, input logic [11:0] address,
                                  input logic [2:0] size, input logic [31:0] data, input int waits, input bit on_release);
    int index;
    index = beat_tail % BEATS;
    beat_select[index] = select;
    beat_trans[index] = trans;
    beat_write[index] = write;
    beat_addr[index] = address;
    beat_size[index] = size;
    beat_data[index] = data;
    beat_wait[index] = waits;
    beat_on_release[index] = on_release;
    beat_tail = beat_tail + 1;
    return beat_tail - 1;
  endfunction

  task automatic ahb_wait(input int beat);
    int count;
    count = 0;
    while (beat_done <= beat) begin
      @(negedge hclk);
      count = count + 1;
      if (count > 200) begin
        fail("AHB transfer did not complete");
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int beat;
    beat = ahb_push(1'b1, NONSEQ, 1'b1, address, 3'd2, data, 0, 1'b0);
    ahb_wait(beat);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int beat;
    beat = ahb_push(1'b1, NONSEQ, 1'b0, address, 3'd2, 32'd0, 0, 1'b0);
    ahb_wait(beat);
    data = beat_rdata[beat % BEATS];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic clear_counters();
    reg_write(CORRECTED_ADDRESS, 32'd0);
    reg_write(UNCORRECTABLE_ADDRESS, 32'd0);
    reg_write(DROPPED_ADDRESS, 32'd0);
    reg_write(LOG_ADDRESS, 32'd0);
  endtask

  task automatic wait_answered(input int id);
    int count;
    count = 0;
    while (id_state[id] != 3) begin
      tick(1);
      count = count + 1;
      if (count > 20000) begin
        fail($sformatf("snoop id %0d line %h never answered", id, id_addr[id]));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int id);
    int count;
    count = 0;
    while (id_state[id] == 1) begin
      tick(1);
      count = count + 1;
      if (count > 20000) begin
        fail($sformatf("snoop id %0d never accepted", id));
        return;
      end
    end
  endtask

  task automatic wait_updates();
    int count;
    count = 0;
    while (update_head != update_tail) begin
      tick(1);
      count = count + 1;
      if (count > 40000) begin
        fail("updates not accepted");
        return;
      end
    end
  endtask

  task automatic wait_quiet();
    int count;
    int calm;
    count = 0;
    calm = 0;
    while (calm < 24) begin
      tick(1);
      count = count + 1;
      if (snoop_head == snoop_tail && update_head == update_tail && live_count == 0 && open_slots() == 0 &&
          notice_slot < 0 && response_valid !== 1'b1 && command_valid !== 1'b1) calm = calm + 1;
      else calm = 0;
      if (count > 40000) begin
        fail($sformatf("not quiet: %0d snoops live, %0d commands open, %0d updates queued",
                       live_count, slots_used, update_tail - update_head));
        return;
      end
    end
  endtask

  task automatic wait_up();
    int count;
    count = 0;
    while (!filter_up) begin
      tick(1);
      count = count + 1;
      if (count > 400) begin
        fail("the filter did not come out of reset");
        return;
      end
    end
  endtask

  task automatic wait_status_ready();
    logic [31:0] value;
    int count;
    count = 0;
    value = 32'd0;
    while (value[0] !== 1'b1) begin
      reg_read(STATUS_ADDRESS, value);
      count = count + 1;
      if (count > 60) begin
        fail("STATUS.READY did not rise");
        return;
      end
    end
  endtask

  // first matching command since a mark, or -1
  function automatic int find_command(input int mark, input int op, input logic [45:0] address);
    int k;
    int found;
    found = -1;
    for (k = mark; k < command_total; k++)
      if (found < 0 && log_op[k % LOG_SIZE] == op && log_addr[k % LOG_SIZE] == address) found = k;
    return found;
  endfunction

  function automatic int count_commands(input int mark, input int op, input logic [45:0] address);
    int k;
    int count;
    count = 0;
    for (k = mark; k < command_total; k++)
      if ((op < 0 || log_op[k % LOG_SIZE] == op) && log_addr[k % LOG_SIZE] == address) count = count + 1;
    return count;
  endfunction

  task automatic wait_command(input int mark, input int op, input logic [45:0] address, output int index);
    int count;
    count = 0;
    index = find_command(mark, op, address);
    while (index < 0) begin
      tick(1);
      count = count + 1;
      index = find_command(mark, op, address);
      if (count > 2000) begin
        fail($sformatf("no command op %0d for line %h", op, address));
        return;
      end
    end
  endtask

  function automatic void expect_command_at(input int index, input int location, input string what);
    if (index >= 0 && log_location[index % LOG_SIZE] != location)
      fail($sformatf("%s: command names L2 set %0d way %0d, expected set %0d way %0d", what,
                     log_location[index % LOG_SIZE] >> 3, log_location[index % LOG_SIZE] & 7, location >> 3, location & 7));
  endfunction

  function automatic int release_notices(input logic [45:0] address, input int op);
    int k;
    int count;
    count = 0;
    for (k = 0; k < SLOTS; k++)
      if (slot_valid[k] && slot_hold[k] && slot_addr[k] == address && (op < 0 || slot_op[k] == op)) begin
        slot_hold[k] = 1'b0;
        slot_due[k] = cycle;
        count = count + 1;
      end
    return count;
  endfunction

  function automatic void release_all();
    int k;
    for (k = 0; k < SLOTS; k++)
      if (slot_valid[k] && slot_hold[k]) begin
        slot_hold[k] = 1'b0;
        slot_due[k] = cycle + random_range(0, 3);
      end
  endfunction

  task automatic expect_unanswered(input int id, input string what);
    if (id_state[id] == 3) fail($sformatf("%s: snoop id %0d answered with %0d too early", what, id, id_status[id]));
  endtask

  task automatic startup();
    rst_n = 1'b0;
    hreset_hold = 1'b1;
    tick(40);
    rst_n = 1'b1;
    hreset_hold = 1'b0;
    wait_up();
    wait_status_ready();
  endtask

  task automatic fill_and_settle(input logic [45:0] address, input bit exclusive);
    void'(fill_line(address, exclusive));
    wait_quiet();
  endtask

  // ecc tasks
  function automatic logic [31:0] inject_value(input int bank, input int way, input int bit0, input int bit1, input bit double_error);
    return {12'd0, double_error, bit1[5:0], bit0[5:0], way[3:0], bank[1:0], 1'b1};
  endfunction

  function automatic logic [31:0] log_value(input bit uncorrectable, input int bank, input int set, input int way, input int syndrome);
    return {9'd0, syndrome[6:0], way[3:0], set[7:0], bank[1:0], uncorrectable, 1'b1};
  endfunction

  task automatic arm_inject(input int bank, input int way, input int bit0, input int bit1, input bit double_error);
    fault_armed = 1'b1;
    reg_write(INJECT_ADDRESS, inject_value(bank, way, bit0, bit1, double_error));
    expect_register(INJECT_ADDRESS, 32'h000f_ffff, inject_value(bank, way, bit0, bit1, double_error), "INJECT after arming");
    expect_register(STATUS_ADDRESS, 32'h2, 32'h2, "STATUS.INJECT_PENDING after arming");
    htick(18);
  endtask

  task automatic wait_injected(input string what = "a row write");
    logic [31:0] value;
    int count;
    count = 0;
    value = 32'd1;
    while (value[0] !== 1'b0) begin
      reg_read(INJECT_ADDRESS, value);
      count = count + 1;
      if (count > 60) begin
        fail({"INJECT.ARM did not clear after ", what});
        return;
      end
    end
    expect_register(STATUS_ADDRESS, 32'h2, 32'h0, "STATUS.INJECT_PENDING after the fault");
  endtask

  task automatic expect_counts(input int corrected, input int uncorrectable, input int dropped, input string what);
    expect_register(CORRECTED_ADDRESS, 32'hffff_ffff, corrected, {what, ", ECC_CORRECTED"});
    expect_register(UNCORRECTABLE_ADDRESS, 32'hffff_ffff, uncorrectable, {what, ", ECC_UNCORRECTABLE"});
    if (dropped >= 0) expect_register(DROPPED_ADDRESS, 32'hffff_ffff, dropped, {what, ", ECC_DROPPED"});
  endtask

  task automatic one_snoop(input logic [45:0] address, input bit invalidate, input int expect_status);
    int id;
    id = push_snoop(address, invalidate, expect_status);
    wait_answered(id);
    wait_quiet();
  endtask

  // later snoops to the set must get ERROR
  function automatic void poisoned(input int bank, input int set);
    error_set[{set[7:0], bank[1:0]}] = 1'b1;
    error_known[{set[7:0], bank[1:0]}] = 1'b1;
    error_since[{set[7:0], bank[1:0]}] = cycle;
  endfunction

  task automatic error_at_once(input logic [45:0] address, input bit invalidate, input string what);
    int mark;
    mark = command_total;
    one_snoop(address, invalidate, ERROR);
    if (count_commands(mark, -1, address) != 0) fail($sformatf("%s: a command was sent", what));
  endtask

  // hit beside an uncorrectable entry
  task automatic error_on_notice(input logic [45:0] address, input bit invalidate, input int location, input string what);
    int mark;
    int id;
    int index;
    mark = command_total;
    notice_hold = 1'b1;
    id = push_snoop(address, invalidate, ERROR);
    wait_command(mark, invalidate ? INVALIDATE : DOWNGRADE, address, index);
    notice_hold = 1'b0;
    expect_command_at(index, location, what);
    tick(30);
    expect_unanswered(id, what);
    void'(release_notices(address, -1));
    wait_answered(id);
    if (index >= 0 && id_answer[id] <= log_notice[index % LOG_SIZE])
      fail($sformatf("%s: answered at %0d, notice at %0d", what, id_answer[id], log_notice[index % LOG_SIZE]));
    wait_quiet();
    if (count_commands(mark, -1, address) != 1) fail($sformatf("%s: expected one command", what));
  endtask

  // workload
  task automatic run_workload();
    int window;
    int snoops_start;
    int updates_start;
    int cycle_start;
    real snoop_rate;
    real update_rate;
    int count;
    window = 6000;
    startup();
    traffic_locations = LOCATIONS;
    traffic_hit_percent = 10;
    preload_next = 0;
    preload = 1'b1;
    count = 0;
    while (preload || update_head != update_tail) begin
      tick(1);
      count = count + 1;
      if (count > 60000) begin
        fail("preload of the L2 model stalled");
        return;
      end
    end
    tick(40);
    traffic_updates = 1'b1;
    traffic_snoops = 1'b1;
    tick(1000);
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    snoops_start = snoops_accepted;
    updates_start = updates_accepted;
    cycle_start = cycle;
    tick(window);
    snoop_rate = (snoops_accepted - snoops_start) * 1.0 / (cycle - cycle_start);
    update_rate = (updates_accepted - updates_start) * 1.0 / (cycle - cycle_start);
    traffic_updates = 1'b0;
    traffic_snoops = 1'b0;
    wait_quiet();
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    $display("FIGURE snoops_per_cycle %0.4f", snoop_rate);
    $display("FIGURE updates_per_cycle %0.4f", update_rate);
    $display("workload: %0d snoops, %0d updates, %0d commands in %0d cycles", snoops_accepted, updates_accepted,
             command_total, cycle - cycle_start);
    tick(16);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    tick(2400);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (response_valid !== 1'b0 || command_valid !== 1'b0) fail("output while idle");
  endtask

  // latency
  task automatic measure_latency(input logic [45:0] address, input bit invalidate, input int expect_status, inout int worst);
    int id;
    int mark;
    int first;
    int k;
    wait_quiet();
    tick(8);
    mark = command_total;
    id = push_snoop(address, invalidate, expect_status);
    wait_answered(id);
    first = id_answer[id];
    for (k = mark; k < command_total; k++)
      if (log_addr[k % LOG_SIZE] == address && log_cycle[k % LOG_SIZE] < first) first = log_cycle[k % LOG_SIZE];
    $display("latency %0d cycles: bank %0d, %s, status %0d", first - id_accept[id], address[1:0],
             invalidate ? "invalidate" : "downgrade", id_status[id]);
    if (first - id_accept[id] > worst) worst = first - id_accept[id];
  endtask

  task automatic run_latency();
    int bank;
    int worst;
    logic [45:0] shared_line;
    logic [45:0] exclusive_line;
    logic [45:0] second_line;
    startup();
    worst = 0;
    for (bank = 0; bank < 4; bank++) begin
      shared_line = new_line(bank, 3 + bank);
      exclusive_line = new_line(bank, 40 + bank);
      second_line = new_line(bank, 200);
      void'(fill_line(shared_line, 1'b0));
      void'(fill_line(exclusive_line, 1'b1));
      void'(fill_line(second_line, 1'b1));
      measure_latency(absent_line(bank, 3 + bank), 1'b1, MISS, worst);
      measure_latency(absent_line(bank, 90), 1'b0, MISS, worst);
      measure_latency(shared_line, 1'b0, HIT_SHARED, worst);
      measure_latency(exclusive_line, 1'b0, HIT_EXCLUSIVE, worst);
      measure_latency(shared_line, 1'b1, HIT_SHARED, worst);
      measure_latency(second_line, 1'b1, HIT_EXCLUSIVE, worst);
    end
    wait_quiet();
    $display("FIGURE snoop_latency_cycles %0d", worst);
  endtask

  // races
  task automatic race_command_ready_low();
    logic [45:0] line;
    int owner;
    int k;
    int others [0:3];
    line = new_line(0, 17);
    fill_and_settle(line, 1'b1);
    command_ready_low = 1'b1;
    owner = push_snoop(line, 1'b1, HIT_EXCLUSIVE);
    for (k = 0; k < 4; k++) others[k] = push_snoop(absent_line(k, 30 + k), k & 1, MISS);
    tick(60);
    expect_unanswered(owner, "command_ready held low after a hit");
    command_ready_low = 1'b0;
    wait_answered(owner);
    for (k = 0; k < 4; k++) wait_answered(others[k]);
    wait_quiet();
  endtask

  task automatic race_many(input int count, input bit first_invalidate, input bit later_invalidate);
    logic [45:0] line;
    int mark;
    int ids [0:2];
    int k;
    int shared_count;
    line = new_line(1, 50 + count + 2 * first_invalidate + later_invalidate);
    fill_and_settle(line, 1'b1);
    mark = command_total;
    ids[0] = push_snoop(line, first_invalidate, HIT_EXCLUSIVE);
    for (k = 1; k < count; k++) ids[k] = push_snoop(line, later_invalidate, first_invalidate ? MISS : (later_invalidate ? ANY : HIT_SHARED));
    for (k = 0; k < count; k++) wait_answered(ids[k]);
    wait_quiet();
    if (count_commands(mark, first_invalidate ? INVALIDATE : DOWNGRADE, line) != 1)
      fail($sformatf("%0d snoops on line %h: expected one %s", count, line, first_invalidate ? "INVALIDATE" : "DOWNGRADE"));
    if (!first_invalidate && later_invalidate) begin
      shared_count = 0;
      for (k = 1; k < count; k++) begin
        if (id_status[ids[k]] == HIT_SHARED) shared_count = shared_count + 1;
        else if (id_status[ids[k]] != MISS) fail("released invalidate after a DOWNGRADE: status other than HIT_SHARED or MISS");
      end
      if (shared_count != 1) fail($sformatf("released invalidates after a DOWNGRADE: %0d HIT_SHARED, expected one", shared_count));
      if (count_commands(mark, INVALIDATE, line) != 1) fail("released invalidates after a DOWNGRADE: expected one INVALIDATE");
    end
    if (first_invalidate && count_commands(mark, -1, line) != 1) fail("waiters of an invalidated line sent a command");
  endtask

  // notice accepted d cycles after a snoop that parks on it
  task automatic race_notice_park(input int d, input bit owner_invalidate);
    logic [45:0] line;
    int mark;
    int owner;
    int waiter;
    int index;
    int k;
    line = new_line(2, 100 + d);
    fill_and_settle(line, 1'b1);
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, owner_invalidate, HIT_EXCLUSIVE);
    wait_command(mark, owner_invalidate ? INVALIDATE : DOWNGRADE, line, index);
    notice_hold = 1'b0;
    tick(4);
    for (k = 0; k <= d || k == 0; k++) begin
      if (k == 0) waiter = push_snoop(line, 1'b1, owner_invalidate ? MISS : HIT_SHARED);
      if (k == d) void'(release_notices(line, -1));
      tick(1);
    end
    wait_answered(owner);
    wait_answered(waiter);
    if (id_accept[waiter] + d != log_notice[index % LOG_SIZE])
      $display("note: notice at %0d, snoop accepted at %0d", log_notice[index % LOG_SIZE], id_accept[waiter]);
    wait_quiet();
  endtask

  task automatic race_waiter_first(input int d);
    logic [45:0] line;
    int mark;
    int owner;
    int waiter;
    int late;
    int index;
    int k;
    line = new_line(3, 120 + d);
    fill_and_settle(line, 1'b1);
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, 1'b0, HIT_EXCLUSIVE);
    wait_command(mark, DOWNGRADE, line, index);
    notice_hold = 1'b0;
    waiter = push_snoop(line, 1'b1, HIT_SHARED);
    wait_accepted(waiter);
    tick(20);
    expect_unanswered(waiter, "waiter behind a DOWNGRADE");
    for (k = 0; k <= d; k++) begin
      if (k == 0) void'(release_notices(line, DOWNGRADE));
      if (k == d) late = push_snoop(line, 1'b1, MISS);
      tick(1);
    end
    wait_answered(owner);
    wait_answered(waiter);
    wait_answered(late);
    wait_quiet();
  endtask

  // a DOWNGRADE owner and a synonym back-invalidate of one line
  task automatic race_two_records(input bit downgrade_first);
    logic [45:0] line;
    int old_location;
    int new_location;
    int mark;
    int owner;
    int waiter;
    int index;
    line = new_line(0, 140 + downgrade_first);
    old_location = fill_at(line, 2, 3, 1'b1);
    wait_quiet();
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, 1'b0, HIT_EXCLUSIVE);
    wait_command(mark, DOWNGRADE, line, index);
    expect_command_at(index, old_location, "DOWNGRADE before the synonym");
    new_location = fill_at(line, 7, 1, 1'b1);
    wait_command(mark, BACK_INVALIDATE, line, index);
    expect_command_at(index, old_location, "back-invalidate of the old synonym");
    notice_hold = 1'b0;
    waiter = push_snoop(line, 1'b1, HIT_EXCLUSIVE);
    wait_accepted(waiter);
    tick(20);
    expect_unanswered(waiter, "invalidate behind two records");
    void'(release_notices(line, downgrade_first ? DOWNGRADE : BACK_INVALIDATE));
    tick(40);
    expect_unanswered(waiter, "invalidate after the first of two notices");
    if (count_commands(mark, INVALIDATE, line) != 0) fail("INVALIDATE sent before both records ended");
    void'(release_notices(line, -1));
    wait_answered(owner);
    wait_answered(waiter);
    wait_command(mark, INVALIDATE, line, index);
    expect_command_at(index, new_location, "INVALIDATE after both records");
    wait_quiet();
  endtask

  // a snoop must not overtake an older fill of its line in the same set
  task automatic race_fill_order(input int offset, input bit bank_busy);
    logic [45:0] line;
    logic [45:0] other;
    int k;
    int id;
    int ids [0:5];
    int start;
    other = new_line(1, 160);
    line = new_line(1, 160);
    if (bank_busy)
      for (k = 0; k < 6; k++) ids[k] = push_snoop(absent_line(1, 161 + k), 1'b0, MISS);
    void'(fill_line(other, 1'b1));
    void'(fill_line(line, offset & 1));
    start = update_tail;
    while (update_head < start) tick(1);
    if (offset > 1) tick(offset - 1);
    id = push_snoop(line, offset & 2 ? 1'b1 : 1'b0, ANY);
    wait_answered(id);
    if (id_status[id] == MISS) fail($sformatf("snoop %0d cycles after the fill of its line missed", offset));
    if (bank_busy)
      for (k = 0; k < 6; k++) wait_answered(ids[k]);
    wait_quiet();
  endtask

  task automatic race_same_edge();
    logic [45:0] line;
    int id;
    int index;
    line = new_line(2, 170);
    wait_quiet();
    void'(fill_line(line, 1'b0));
    id = push_snoop(line, 1'b0, ANY);
    wait_answered(id);
    index = (update_head - 1) % QUEUE;
    if (update_queue_accept[index] == id_accept[id] && id_status[id] != MISS)
      fail("snoop and fill of one line at one edge: the snoop was not answered first");
    if (update_queue_accept[index] != id_accept[id]) $display("note: same-edge snoop and fill were not taken together");
    wait_quiet();
  endtask

  task automatic race_evict(input int order);
    logic [45:0] line;
    int location;
    int id;
    int evict_index;
    int expected;
    line = new_line(3, 180 + order);
    location = fill_line(line, 1'b0);
    wait_quiet();
    evict_index = update_tail % QUEUE;
    if (order == 0) begin
      l2_evict(location);
      tick(1);
      id = push_snoop(line, 1'b0, ANY);
    end else if (order == 1) begin
      id = push_snoop(line, 1'b0, ANY);
      tick(1);
      l2_evict(location);
    end else begin
      id = push_snoop(line, 1'b0, ANY);
      l2_evict(location);
    end
    wait_answered(id);
    wait_updates();
    expected = update_queue_accept[evict_index] < id_accept[id] ? MISS : HIT_SHARED;
    if (id_status[id] != expected)
      fail($sformatf("snoop taken at %0d and evict at %0d of one line: status %0d, expected %0d",
                     id_accept[id], update_queue_accept[evict_index], id_status[id], expected));
    wait_quiet();
    one_snoop(line, 1'b1, MISS);
  endtask

  // the snoop of the line waits behind others of its bank while the evict arrives
  task automatic race_evict_queued(input int bank, input int ahead);
    logic [45:0] line;
    int location;
    int id;
    int k;
    line = new_line(bank, 8 + ahead);
    location = fill_line(line, 1'b0);
    wait_quiet();
    for (k = 0; k < ahead; k++) void'(push_snoop(absent_line(bank, 40 + k), k & 1, MISS));
    id = push_snoop(line, 1'b0, HIT_SHARED);
    wait_accepted(id);
    l2_evict(location);
    wait_answered(id);
    wait_quiet();
    one_snoop(line, 1'b0, MISS);
  endtask

  task automatic race_queue_full();
    logic [45:0] line;
    logic [45:0] other_line;
    int mark;
    int owner;
    int other_owner;
    int other_waiter;
    int ids [0:19];
    int index;
    int k;
    line = new_line(0, 190);
    other_line = new_line(1, 190);
    void'(fill_line(line, 1'b1));
    void'(fill_line(other_line, 1'b1));
    wait_quiet();
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, 1'b1, HIT_EXCLUSIVE);
    other_owner = push_snoop(other_line, 1'b1, HIT_EXCLUSIVE);
    wait_command(mark, INVALIDATE, line, index);
    wait_command(mark, INVALIDATE, other_line, index);
    notice_hold = 1'b0;
    other_waiter = push_snoop(other_line, 1'b0, MISS);
    for (k = 0; k < 20; k++) ids[k] = push_snoop(line, k & 1, MISS);
    tick(80);
    if (live_count > 16) fail($sformatf("%0d snoops accepted with the pending-snoop queue full", live_count));
    if (snoop_ready !== 1'b0) fail("snoop_ready high with the pending-snoop queue full");
    void'(release_notices(line, -1));
    wait_answered(owner);
    for (k = 0; k < 20; k++) wait_answered(ids[k]);
    tick(30);
    expect_unanswered(other_waiter, "waiter of another line");
    expect_unanswered(other_owner, "owner of another line");
    void'(release_notices(other_line, -1));
    wait_answered(other_waiter);
    wait_quiet();
  endtask

  // snoop offered as its fill is taken
  task automatic race_follow_fill(input int ahead_fills, input int ahead_snoops, input bit invalidate);
    logic [45:0] line;
    int bank;
    int index;
    int k;
    int count;
    bank = (ahead_fills + 2 * ahead_snoops + invalidate) & 3;
    line = new_line(bank, 200 + 2 * ahead_fills + invalidate);
    for (k = 0; k < ahead_snoops; k++) void'(push_snoop(absent_line(bank, 210 + k), k & 1, MISS));
    for (k = 0; k < ahead_fills; k++) void'(fill_line(new_line(bank, 220 + k), 1'b0));
    index = update_tail;
    follow_addr = line;
    follow_invalidate = invalidate;
    follow_expect = invalidate ? HIT_SHARED : HIT_EXCLUSIVE;
    follow_id = -1;
    follow_update = index;
    void'(fill_line(line, !invalidate));
    count = 0;
    while (follow_id < 0) begin
      tick(1);
      count = count + 1;
      if (count > 2000) begin
        fail("fill of a followed line not accepted");
        return;
      end
    end
    wait_answered(follow_id);
    if (id_accept[follow_id] != update_queue_accept[index % QUEUE] + 1)
      $display("note: snoop taken %0d cycles after the fill of its line", id_accept[follow_id] - update_queue_accept[index % QUEUE]);
    wait_quiet();
  endtask

  // victim notice before the owner's
  task automatic race_victim_notice_first(input int bank, input int set, inout logic [15:0] entries);
    logic [45:0] line;
    int mark;
    int owner;
    int index;
    line = new_line(bank, set);
    void'(fill_at(line, 2, 3, 1'b1));
    wait_updates();
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, 1'b0, HIT_EXCLUSIVE);
    wait_command(mark, DOWNGRADE, line, index);
    if (index >= 0) entries[log_id[index % LOG_SIZE]] = 1'b1;
    void'(fill_at(line, 7, 1, 1'b1));
    wait_command(mark, BACK_INVALIDATE, line, index);
    notice_hold = 1'b0;
    void'(release_notices(line, BACK_INVALIDATE));
    tick(30);
    expect_unanswered(owner, "owner after the notice of a back-invalidate of its line");
    void'(release_notices(line, DOWNGRADE));
    wait_answered(owner);
    tick(8);
  endtask

  task automatic hold_owner(input int k, inout logic [45:0] lines [0:15], inout int ids [0:15]);
    int mark;
    int index;
    lines[k] = new_line(k & 3, 232 + (k & 3));
    void'(fill_line(lines[k], 1'b1));
    wait_updates();
    mark = command_total;
    notice_hold = 1'b1;
    ids[k] = push_snoop(lines[k], 1'b1, HIT_EXCLUSIVE);
    wait_command(mark, INVALIDATE, lines[k], index);
    notice_hold = 1'b0;
  endtask

  // owner beside a victim in every entry
  task automatic race_victim_sweep();
    logic [45:0] held_lines [0:15];
    int held_ids [0:15];
    logic [15:0] owner_entries;
    int k;
    owner_entries = 16'd0;
    for (k = 0; k < 15; k++) hold_owner(k, held_lines, held_ids);
    race_victim_notice_first(0, 246, owner_entries);
    hold_owner(15, held_lines, held_ids);
    for (k = 0; k < 16; k++) begin
      void'(release_notices(held_lines[k], -1));
      wait_answered(held_ids[k]);
      tick(4);
      race_victim_notice_first(k & 3, 247 + (k & 7), owner_entries);
      hold_owner(k, held_lines, held_ids);
    end
    for (k = 0; k < 16; k++) begin
      void'(release_notices(held_lines[k], -1));
      tick(3);
    end
    for (k = 0; k < 16; k++) wait_answered(held_ids[k]);
    wait_quiet();
    $display("victim sweep: owners beside a victim in entries %b", owner_entries);
  endtask

  // notice near the park in every entry
  task automatic race_park_sweep();
    logic [45:0] held_lines [0:13];
    int held_ids [0:13];
    logic [15:0] entries;
    logic [45:0] line;
    int bank;
    int held;
    int d;
    int k;
    int mark;
    int owner;
    int waiter;
    int index;
    for (bank = 0; bank < 4; bank++) begin
      entries = 16'd0;
      for (held = 0; held < 15; held++) begin
        if (held > 0) begin
          held_lines[held - 1] = new_line((bank + held) & 3, 230 + (held & 7));
          void'(fill_line(held_lines[held - 1], 1'b1));
          wait_updates();
          mark = command_total;
          notice_hold = 1'b1;
          held_ids[held - 1] = push_snoop(held_lines[held - 1], 1'b1, HIT_EXCLUSIVE);
          wait_command(mark, INVALIDATE, held_lines[held - 1], index);
          notice_hold = 1'b0;
        end
        for (d = 0; d < 6; d++) begin
          line = new_line(bank, 240 + d);
          void'(fill_line(line, 1'b1));
          wait_updates();
          mark = command_total;
          notice_hold = 1'b1;
          owner = push_snoop(line, 1'b0, HIT_EXCLUSIVE);
          wait_command(mark, DOWNGRADE, line, index);
          notice_hold = 1'b0;
          waiter = push_snoop(line, 1'b1, HIT_SHARED);
          for (k = 0; k <= d; k++) begin
            if (k == d) void'(release_notices(line, DOWNGRADE));
            tick(1);
          end
          wait_answered(owner);
          wait_answered(waiter);
          index = find_command(mark, INVALIDATE, line);
          if (index < 0) fail("released invalidate sent no INVALIDATE");
          else entries[log_id[index % LOG_SIZE]] = 1'b1;
        end
      end

      // end held owners one by one
      for (k = 0; k < 14; k++) begin
        void'(release_notices(held_lines[k], -1));
        tick(3);
        if (k < 13) expect_unanswered(held_ids[13], "owner waiting while other notices arrive");
      end
      for (k = 0; k < 14; k++) wait_answered(held_ids[k]);
      wait_quiet();
      $display("park sweep, bank %0d: released waiters owned commands %b", bank, entries);
    end
  endtask

  // owners of filler lines in all 16 pending-snoop entries, indexed by entry, so that ending one of them
  // leaves exactly one free entry for the next snoop
  logic [45:0] filler_lines [0:15];
  int filler_ids [0:15];
  int filler_at [0:15];

  task automatic hold_fillers();
    int k;
    int mark;
    int index;
    for (k = 0; k < 16; k++) begin
      filler_lines[k] = new_line(k & 3, 236 + (k >> 2));
      void'(fill_line(filler_lines[k], 1'b1));
      filler_at[k] = -1;
    end
    wait_updates();
    mark = command_total;
    notice_hold = 1'b1;
    for (k = 0; k < 16; k++) filler_ids[k] = push_snoop(filler_lines[k], 1'b1, HIT_EXCLUSIVE);
    for (k = 0; k < 16; k++) begin
      wait_command(mark, INVALIDATE, filler_lines[k], index);
      if (index >= 0) filler_at[log_id[index % LOG_SIZE]] = k;
    end
    for (k = 0; k < 16; k++)
      if (filler_at[k] < 0) fail($sformatf("bench: no filler owner holds pending-snoop entry %0d", k));
  endtask

  task automatic steer_snoop(input int entry, input logic [45:0] address, input bit invalidate, input int expect_status,
                             output int id);
    int k;
    k = filler_at[entry];
    if (k >= 0) begin
      void'(release_notices(filler_lines[k], -1));
      wait_answered(filler_ids[k]);
      filler_at[entry] = -1;
    end else begin
      fail($sformatf("bench: pending-snoop entry %0d is not held by a filler", entry));
    end
    id = push_snoop(address, invalidate, expect_status);
    wait_accepted(id);
  endtask

  task automatic end_fillers();
    int entry;
    for (entry = 0; entry < 16; entry++)
      if (filler_at[entry] >= 0) void'(release_notices(filler_lines[filler_at[entry]], -1));
    for (entry = 0; entry < 16; entry++)
      if (filler_at[entry] >= 0) begin
        wait_answered(filler_ids[filler_at[entry]]);
        filler_at[entry] = -1;
      end
  endtask

  // a lone waiter parked in a chosen pending-snoop entry, with count waiters of another line in another
  // bank, leaves its bank free for other snoops and replays into a backlog of new snoops
  // Every snoop of the case is steered into its entry by ending the filler owner there, so the entries do
  // not depend on the order in which free entries are offered.
  task automatic race_waiter_traffic(input int target, input int count, inout logic [15:0] entries);
    logic [45:0] line;
    logic [45:0] crowd_line;
    int crowd [0:15];
    int stream [0:11];
    int bank;
    int crowd_bank;
    int k;
    int mark;
    int owner;
    int crowd_owner;
    int waiter;
    int probe;
    int index;
    int shared_count;
    string what;
    bank = target & 3;
    crowd_bank = (target + 2) & 3;
    line = new_line(bank, 128 + target);
    crowd_line = new_line(crowd_bank, 128 + target);
    what = $sformatf("waiter in entry %0d of bank %0d beside %0d waiters in bank %0d", target, bank, count, crowd_bank);
    void'(fill_line(line, 1'b1));
    void'(fill_line(crowd_line, 1'b1));
    wait_quiet();
    hold_fillers();

    // owners, crowd and waiter, each into its own entry
    mark = command_total;
    steer_snoop((target + 1) % 16, crowd_line, 1'b0, HIT_EXCLUSIVE, crowd_owner);
    wait_command(mark, DOWNGRADE, crowd_line, index);
    if (index >= 0 && log_id[index % LOG_SIZE] != (target + 1) % 16)
      fail($sformatf("owner sent from entry %0d, the only free entry was %0d, %s", log_id[index % LOG_SIZE], (target + 1) % 16, what));
    steer_snoop((target + 2) % 16, line, 1'b0, HIT_EXCLUSIVE, owner);
    wait_command(mark, DOWNGRADE, line, index);
    if (index >= 0 && log_id[index % LOG_SIZE] != (target + 2) % 16)
      fail($sformatf("owner sent from entry %0d, the only free entry was %0d, %s", log_id[index % LOG_SIZE], (target + 2) % 16, what));
    notice_hold = 1'b0;
    for (k = 0; k < count; k++) steer_snoop((target + 3 + k) % 16, crowd_line, 1'b1, ANY, crowd[k]);
    steer_snoop(target, line, 1'b1, HIT_SHARED, waiter);
    tick(12);
    end_fillers();
    tick(4);

    for (k = 0; k < 8; k++) begin
      probe = push_snoop(absent_line(k & 1 ? crowd_bank : bank, 144 + k), k & 1, MISS);
      wait_answered(probe);
      if (id_answer[probe] - id_accept[probe] > SNOOP_LATENCY)
        fail($sformatf("snoop answered after %0d cycles beside a %s", id_answer[probe] - id_accept[probe], what));
      tick(k >> 1);
    end
    expect_unanswered(waiter, what);
    for (k = 0; k < count; k++) expect_unanswered(crowd[k], what);

    for (k = 0; k < 12; k++) stream[k] = push_snoop(absent_line(bank, 152 + k), k & 1, MISS);
    tick(8);
    void'(release_notices(line, DOWNGRADE));
    wait_answered(owner);
    wait_answered(waiter);
    for (k = 0; k < 12; k++) wait_answered(stream[k]);
    index = find_command(mark, INVALIDATE, line);
    if (index < 0) fail({"released invalidate sent no INVALIDATE, ", what});
    else begin
      entries[log_id[index % LOG_SIZE]] = 1'b1;
      if (log_id[index % LOG_SIZE] != target)
        fail($sformatf("released waiter sent its INVALIDATE from entry %0d, %s", log_id[index % LOG_SIZE], what));
    end

    for (k = 0; k < 12; k++) stream[k] = push_snoop(absent_line(crowd_bank, 152 + k), k & 1, MISS);
    tick(8);
    void'(release_notices(crowd_line, DOWNGRADE));
    wait_answered(crowd_owner);
    for (k = 0; k < count; k++) wait_answered(crowd[k]);
    for (k = 0; k < 12; k++) wait_answered(stream[k]);
    wait_quiet();
    shared_count = 0;
    for (k = 0; k < count; k++) begin
      if (id_status[crowd[k]] == HIT_SHARED) shared_count = shared_count + 1;
      else if (id_status[crowd[k]] != MISS) fail($sformatf("%s: waiter answered %0d", what, id_status[crowd[k]]));
    end
    if (count > 0 && shared_count != 1) fail($sformatf("%s: %0d HIT_SHARED, expected one", what, shared_count));
  endtask

  // owner released with responses blocked
  task automatic race_owner_response_busy(input int fillers, input bit same_bank);
    logic [45:0] line;
    int mark;
    int owner;
    int waiter;
    int ids [0:7];
    int index;
    int k;
    line = new_line(0, 20 + fillers + 8 * same_bank);
    fill_and_settle(line, 1'b1);
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, 1'b1, HIT_EXCLUSIVE);
    wait_command(mark, INVALIDATE, line, index);
    notice_hold = 1'b0;
    waiter = push_snoop(line, 1'b1, MISS);
    wait_accepted(waiter);
    tick(10);
    response_ready_low = 1'b1;
    for (k = 0; k < fillers; k++) ids[k] = push_snoop(absent_line(same_bank ? 0 : 1 + k % 3, 40 + k), k & 1, MISS);
    tick(20);
    void'(release_notices(line, -1));
    tick(40);
    response_ready_low = 1'b0;
    wait_answered(owner);
    wait_answered(waiter);
    for (k = 0; k < fillers; k++) wait_answered(ids[k]);
    wait_quiet();
  endtask

  function automatic string two_records_case(input bit synonym, input bit victim_first, input bit waiter_invalidate,
                                             input bit blocker);
    string text;
    if (synonym) text = "synonym";
    else text = "full set";
    if (victim_first) text = {text, ", victim notice first"};
    else text = {text, ", owner notice first"};
    if (waiter_invalidate) text = {text, ", invalidate waiter"};
    else text = {text, ", downgrade waiter"};
    if (blocker) text = {text, ", set busy at the replay"};
    return text;
  endfunction

  // an owner and a victim record of one line, with a waiter that the first notice releases into a park
  // on the other record while the second notice arrives gap idle cycles later
  // a blocker is a snoop of another line in the set, taken one cycle ahead of the first notice so that
  // the set is still busy when the waiter replays
  task automatic race_replay_two_records(input bit synonym, input bit victim_first, input bit waiter_invalidate,
                                         input bit blocker, input int gap, inout string summary);
    logic [45:0] line;
    logic [45:0] newcomer;
    logic [45:0] other;
    int index;
    int bank;
    int set;
    int way;
    int location;
    int new_location;
    int mark;
    int replay_mark;
    int owner;
    int waiter;
    int later;
    int downgrade;
    int victim;
    int first;
    int second;
    int waiter_command;
    int waiter_expect;
    int later_expect;
    int last_notice;
    int count;
    string what;
    index = gap + 13 * (victim_first + 2 * waiter_invalidate + 4 * blocker);
    bank = index & 3;
    set = (synonym ? 90 : 64) + (index >> 2);
    what = $sformatf("%s, gap %0d", two_records_case(synonym, victim_first, waiter_invalidate, blocker), gap);

    // line A exclusive, in way 0 of a full set or at a first L2 location
    line = new_line(bank, set);
    location = fill_line(line, 1'b1);
    if (!synonym)
      for (way = 1; way < WAYS; way++) begin
        other = new_line(bank, set);
        void'(fill_line(other, 1'b0));
      end
    wait_quiet();

    // owner record
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, 1'b0, HIT_EXCLUSIVE);
    wait_command(mark, DOWNGRADE, line, downgrade);
    expect_command_at(downgrade, location, what);

    // victim record of the same line
    if (synonym) begin
      new_location = free_location(line);
      void'(fill_at(line, (new_location >> 9) & 15, new_location & 7, 1'b1));
    end else begin
      newcomer = new_line(bank, set);
      void'(fill_line(newcomer, 1'b0));
    end
    wait_command(mark, BACK_INVALIDATE, line, victim);
    expect_command_at(victim, location, what);
    notice_hold = 1'b0;

    // waiter on both records
    waiter_expect = synonym ? HIT_EXCLUSIVE : MISS;
    waiter = push_snoop(line, waiter_invalidate, waiter_expect);
    wait_accepted(waiter);
    tick(20);
    expect_unanswered(owner, what);
    expect_unanswered(waiter, what);
    if (downgrade < 0 || victim < 0) return;

    // the two notices
    replay_mark = command_total;
    first = victim_first ? victim : downgrade;
    second = victim_first ? downgrade : victim;
    if (blocker) begin
      void'(push_snoop(absent_line(bank, set), 1'b0, MISS));
      tick(1);
    end
    if (release_notices(line, log_op[first % LOG_SIZE]) != 1) fail({"bench: first notice not held, ", what});
    tick(gap + 1);
    if (release_notices(line, log_op[second % LOG_SIZE]) != 1) fail({"bench: second notice not held, ", what});
    count = 0;
    while (log_notice[second % LOG_SIZE] == 0 && count < 10) begin
      tick(1);
      count = count + 1;
    end
    last_notice = log_notice[second % LOG_SIZE];
    if (last_notice - log_notice[first % LOG_SIZE] != gap + 1)
      fail($sformatf("bench: notices at %0d and %0d, %s", log_notice[first % LOG_SIZE], last_notice, what));

    // every snoop answered once, within the bound, and never ahead of its records
    while ((id_state[owner] != 3 || id_state[waiter] != 3) && cycle < last_notice + 2 * REPLAY_BOUND) tick(1);
    if (id_state[owner] != 3)
      fail($sformatf("owner id %0d not answered %0d cycles after its notice at %0d, %s", owner,
                     cycle - log_notice[downgrade % LOG_SIZE], log_notice[downgrade % LOG_SIZE], what));
    else if (id_answer[owner] <= log_notice[downgrade % LOG_SIZE] ||
             id_answer[owner] > log_notice[downgrade % LOG_SIZE] + REPLAY_BOUND)
      fail($sformatf("owner answered at %0d, its notice at %0d, %s", id_answer[owner], log_notice[downgrade % LOG_SIZE], what));
    if (id_state[waiter] != 3) begin
      fail($sformatf("waiter id %0d not answered %0d cycles after the second notice at %0d, %s", waiter,
                     cycle - last_notice, last_notice, what));
      return;
    end
    waiter_command = find_command(replay_mark, waiter_invalidate ? INVALIDATE : DOWNGRADE, line);
    if (synonym) begin
      if (waiter_command < 0) fail({"waiter sent no command after both records, ", what});
      else begin
        expect_command_at(waiter_command, new_location, what);
        if (log_cycle[waiter_command % LOG_SIZE] <= last_notice || log_cycle[waiter_command % LOG_SIZE] > last_notice + REPLAY_BOUND)
          fail($sformatf("waiter command at %0d, second notice at %0d, %s", log_cycle[waiter_command % LOG_SIZE], last_notice, what));
        if (id_answer[waiter] <= log_notice[waiter_command % LOG_SIZE])
          fail($sformatf("waiter answered at %0d before its notice at %0d, %s", id_answer[waiter],
                         log_notice[waiter_command % LOG_SIZE], what));
      end
    end else begin
      if (waiter_command >= 0) fail({"waiter of a back-invalidated line sent a command, ", what});
      if (id_answer[waiter] <= last_notice || id_answer[waiter] > last_notice + REPLAY_BOUND)
        fail($sformatf("waiter answered at %0d, second notice at %0d, %s", id_answer[waiter], last_notice, what));
    end
    if (count_commands(mark, -1, line) != (synonym ? 3 : 2)) fail({"unexpected commands for the line, ", what});
    wait_quiet();

    // later snoops find nothing left busy
    later_expect = synonym && !waiter_invalidate ? HIT_SHARED : MISS;
    mark = command_total;
    later = push_snoop(line, 1'b0, later_expect);
    wait_answered(later);
    if (id_answer[later] - id_accept[later] > MESH_LATENCY)
      fail($sformatf("later snoop of the line answered after %0d cycles, %s", id_answer[later] - id_accept[later], what));
    if (!synonym) one_snoop(newcomer, 1'b0, HIT_SHARED);
    wait_quiet();
    if (count_commands(mark, -1, line) != 0) fail({"later snoop of the line sent a command, ", what});
    summary = $sformatf("%s %0d/%0d", summary, id_answer[owner] - log_notice[downgrade % LOG_SIZE],
                        (synonym ? log_cycle[waiter_command % LOG_SIZE] : id_answer[waiter]) - last_notice);
  endtask

  task automatic run_races();
    int d;
    int route;
    int order;
    int kind;
    int blocker;
    logic [15:0] entries;
    string summary;
    startup();
    race_command_ready_low();
    race_many(2, 1'b1, 1'b1);
    race_many(3, 1'b1, 1'b1);
    race_many(3, 1'b1, 1'b0);
    race_many(3, 1'b0, 1'b1);
    race_many(3, 1'b0, 1'b0);
    for (d = 0; d < 10; d++) race_notice_park(d, 1'b1);
    for (d = 0; d < 10; d++) race_notice_park(d, 1'b0);
    for (d = 0; d < 5; d++) race_waiter_first(d);
    race_two_records(1'b1);
    race_two_records(1'b0);
    for (d = 1; d < 5; d++) race_fill_order(d, 1'b0);
    for (d = 1; d < 5; d++) race_fill_order(d, 1'b1);
    race_same_edge();
    race_evict(0);
    race_evict(1);
    race_evict(2);
    for (d = 0; d < 11; d++)
      for (route = 0; route < 4; route++) race_evict_queued(route, d);
    race_queue_full();
    for (d = 0; d < 5; d++) begin
      race_follow_fill(d, 0, d & 1);
      race_follow_fill(d, 1, !(d & 1));
      race_follow_fill(d, 2, d & 1);
    end
    for (d = 0; d < 7; d++) begin
      race_owner_response_busy(d, 1'b1);
      race_owner_response_busy(d, 1'b0);
    end
    race_park_sweep();
    race_victim_sweep();
    entries = 16'd0;
    for (d = 0; d < 16; d++) race_waiter_traffic(d, d % 13, entries);
    $display("lone waiters with traffic in their bank owned commands from entries %b", entries);
    if (entries != 16'hffff) fail($sformatf("lone waiters reached pending-snoop entries %b only", entries));

    // owner and victim records of one line, notices swept around the replay
    for (route = 0; route < 2; route++)
      for (order = 0; order < 2; order++)
        for (kind = 0; kind < 2; kind++)
          for (blocker = 0; blocker < 2; blocker++) begin
            summary = "";
            for (d = 0; d <= 12; d++) race_replay_two_records(route, order, kind, blocker, d, summary);
            $display("two records, %s, gaps 0 to 12, owner response and waiter output in cycles after their notices:%s",
                     two_records_case(route, order, kind, blocker), summary);
          end
  endtask

  // full sets, ways 0 to 11 in fill order
  logic [45:0] set_lines [0:WAYS-1];
  int set_locations [0:WAYS-1];

  task automatic fill_set(input int bank, input int set);
    int way;
    for (way = 0; way < WAYS; way++) begin
      set_lines[way] = new_line(bank, set);
      set_locations[way] = fill_line(set_lines[way], way & 1);
    end
    wait_quiet();
  endtask

  // a fill into a full set back-invalidates the way at the pointer
  task automatic fill_victim(input logic [45:0] line, input logic [45:0] victim, input int victim_location, input string what);
    int mark;
    int index;
    mark = command_total;
    void'(fill_line(line, 1'b0));
    wait_command(mark, BACK_INVALIDATE, victim, index);
    expect_command_at(index, victim_location, what);
    if (count_commands(mark, BACK_INVALIDATE, victim) != 1) fail($sformatf("%s: victim line %h not back-invalidated once", what, victim));
  endtask

  task automatic full_first_snoop();
    logic [45:0] lines [0:WAYS-1];
    int locations [0:WAYS-1];
    int k;
    logic [45:0] line;
    int way;
    int mark;
    int index;
    int location;
    int id;
    int victim_id;
    fill_set(2, 7);
    for (k = 0; k < WAYS; k++) begin
      lines[k] = set_lines[k];
      locations[k] = set_locations[k];
    end
    line = new_line(2, 7);
    mark = command_total;
    location = fill_line(line, 1'b1);
    while (update_head != update_tail) tick(1);
    id = push_snoop(line, 1'b0, HIT_EXCLUSIVE);
    victim_id = push_snoop(lines[0], 1'b0, MISS);
    wait_answered(id);
    wait_answered(victim_id);
    if (id_accept[id] - update_queue_accept[(update_tail - 1) % QUEUE] != 2)
      $display("note: snoop taken %0d cycles after the fill", id_accept[id] - update_queue_accept[(update_tail - 1) % QUEUE]);
    index = find_command(mark, BACK_INVALIDATE, lines[0]);
    expect_command_at(index, locations[0], "victim of the first fill into a full set");
    if (index >= 0 && id_answer[victim_id] <= log_notice[index % LOG_SIZE])
      fail("snoop of a back-invalidated line answered before the notice");
    wait_quiet();
    for (way = 1; way < WAYS; way++) begin
      fill_victim(new_line(2, 7), lines[way], locations[way], "victim order");
      wait_quiet();
    end
    fill_victim(new_line(2, 7), line, location, "victim order after wrapping");
    wait_quiet();
  endtask

  task automatic full_stream(input bit hold);
    logic [45:0] fresh [0:63];
    logic [45:0] flips [0:3];
    int flip_locations [0:3];
    int sets [0:7];
    int k;
    int count;
    int start_cycle;
    int start_update;
    for (k = 0; k < 8; k++) begin
      sets[k] = 8 * k + 1 + 64 * hold;
      fill_set(k & 3, sets[k]);
    end
    for (k = 0; k < 4; k++) begin
      flips[k] = new_line(k, 250);
      flip_locations[k] = fill_line(flips[k], 1'b0);
    end
    wait_quiet();
    count = hold ? 32 : 64;
    notice_hold = hold;
    update_ready_low_cycles = 0;
    update_stall_cycles = 0;
    update_ready_watch = !hold;
    start_cycle = cycle;
    start_update = update_tail;
    for (k = 0; k < count; k++) begin
      fresh[k] = new_line(k & 3, sets[k % 8]);
      void'(fill_line(fresh[k], k & 1));
      tick(2);
      l2_state_fill(flip_locations[k & 3], !loc_exclusive[flip_locations[k & 3]]);
      tick(2);
    end
    if (hold) begin
      tick(60);
      if (slots_used > 16) fail($sformatf("%0d back-invalidates outstanding", slots_used));
      if (update_head == update_tail) fail("all fills accepted with the victim table full");
      if (update_ready !== 1'b0) fail("update_ready high with the victim table full");
      notice_hold = 1'b0;
      release_all();
    end
    wait_updates();
    if (!hold)
      $display("fills into full sets: %0d updates offered over %0d cycles, taken by cycle %0d, update_ready low %0d cycles, %0d with an update offered",
               update_tail - start_update, 4 * count, update_queue_accept[(update_tail - 1) % QUEUE] - start_cycle,
               update_ready_low_cycles, update_stall_cycles);
    wait_quiet();
    update_ready_watch = 1'b0;
    if (!hold && update_stall_cycles != 0)
      fail($sformatf("updates stalled %0d cycles while fills into full sets flowed", update_stall_cycles));
    for (k = 0; k < count; k++) one_snoop(fresh[k], 1'b0, ANY);
  endtask

  task automatic full_synonym(input bit invalidate);
    logic [45:0] line;
    int old_location;
    int new_location;
    int mark;
    int index;
    int id;
    line = new_line(1, 9 + invalidate);
    old_location = fill_at(line, 1, random_range(0, 7), invalidate);
    wait_quiet();
    mark = command_total;
    new_location = fill_at(line, 4, random_range(0, 7), !invalidate);
    wait_updates();
    id = push_snoop(line, invalidate, invalidate ? HIT_SHARED : HIT_EXCLUSIVE);
    wait_answered(id);
    wait_quiet();
    index = find_command(mark, BACK_INVALIDATE, line);
    if (index < 0) fail("synonym fill sent no back-invalidate");
    expect_command_at(index, old_location, "synonym back-invalidate");
    index = find_command(mark, invalidate ? INVALIDATE : DOWNGRADE, line);
    expect_command_at(index, new_location, "snoop after a synonym fill");
    if (count_commands(mark, -1, line) != 2) fail("synonym: unexpected commands");
    one_snoop(line, 1'b1, invalidate ? MISS : HIT_SHARED);
  endtask

  task automatic full_late_evict(input bit victim_table);
    logic [45:0] line;
    logic [45:0] lines [0:WAYS-1];
    int locations [0:WAYS-1];
    int k;
    int old_location;
    int mark;
    int index;
    int id;
    if (victim_table) begin
      fill_set(3, 33);
    for (k = 0; k < WAYS; k++) begin
      lines[k] = set_lines[k];
      locations[k] = set_locations[k];
    end
      line = lines[0];
      old_location = locations[0];
    end else begin
      line = new_line(3, 30);
      old_location = fill_at(line, 2, 5, 1'b0);
      wait_quiet();
    end
    mark = command_total;
    notice_hold = 1'b1;
    if (victim_table) void'(fill_line(new_line(3, 33), 1'b0));
    else void'(fill_at(line, 6, 2, 1'b0));
    wait_command(mark, BACK_INVALIDATE, line, index);
    expect_command_at(index, old_location, "old location back-invalidated");
    notice_hold = 1'b0;
    l2_evict(old_location);
    id = push_snoop(line, 1'b0, victim_table ? MISS : HIT_SHARED);
    wait_updates();
    tick(20);
    expect_unanswered(id, "snoop behind a back-invalidate");
    void'(release_notices(line, -1));
    wait_answered(id);
    wait_quiet();
    one_snoop(line, 1'b0, victim_table ? MISS : HIT_SHARED);
    if (victim_table) begin
      void'(fill_line(line, 1'b1));
      wait_quiet();
      one_snoop(line, 1'b0, HIT_EXCLUSIVE);
    end
  endtask

  task automatic full_same_l2_set(input int set, input int old_way, input int new_way);
    logic [45:0] line;
    int old_location;
    int new_location;
    int mark;
    int index;
    line = new_line(0, set);
    old_location = fill_at(line, 3, old_way, 1'b1);
    wait_quiet();
    mark = command_total;
    new_location = fill_at(line, 3, new_way, 1'b1);
    wait_command(mark, BACK_INVALIDATE, line, index);
    expect_command_at(index, old_location, "move between ways of one L2 set");
    wait_quiet();
    one_snoop(line, 1'b1, HIT_EXCLUSIVE);
    index = find_command(mark, INVALIDATE, line);
    expect_command_at(index, new_location, "INVALIDATE after a move between ways");
  endtask

  task automatic full_in_place();
    logic [45:0] line;
    int location;
    int mark;
    line = new_line(1, 45);
    location = fill_line(line, 1'b0);
    wait_quiet();
    mark = command_total;
    location = fill_at(line, (location >> 9) & 15, location & 7, 1'b1);
    wait_quiet();
    one_snoop(line, 1'b0, HIT_EXCLUSIVE);
    location = fill_at(line, (location >> 9) & 15, location & 7, 1'b1);
    wait_quiet();
    location = fill_at(line, (location >> 9) & 15, location & 7, 1'b0);
    wait_quiet();
    one_snoop(line, 1'b0, HIT_SHARED);
    if (count_commands(mark, BACK_INVALIDATE, line) != 0) fail("fill at the same L2 location sent a back-invalidate");
    l2_evict(location);
    wait_quiet();
    one_snoop(line, 1'b0, MISS);
  endtask

  // poison every way, with in-place fills of way 11 as the row writes
  task automatic poison_set(input int bank, input int set, input int last_location);
    int way;
    for (way = 0; way < WAYS; way++) begin
      arm_inject(bank, way, 5 + way, 20 + way, 1'b1);
      l2_state_fill(last_location, !loc_exclusive[last_location]);
      error_set[{set[7:0], bank[1:0]}] = 1'b1;
      wait_quiet();
      wait_injected();
      poisoned(bank, set);
    end
  endtask

  task automatic full_all_poisoned();
    logic [45:0] lines [0:WAYS-1];
    int locations [0:WAYS-1];
    int k;
    logic [45:0] line;
    int way;
    int mark;
    fill_set(1, 99);
    for (k = 0; k < WAYS; k++) begin
      lines[k] = set_lines[k];
      locations[k] = set_locations[k];
    end
    poison_set(1, 99, locations[WAYS - 1]);
    mark = command_total;
    line = new_line(1, 99);
    void'(fill_line(line, 1'b1));
    wait_quiet();
    if (command_total != mark) fail("a fill into a set with every way uncorrectable sent a command");
    one_snoop(line, 1'b0, ERROR);
    for (way = 0; way < WAYS; way++) one_snoop(lines[way], way & 1, ERROR);
    one_snoop(absent_line(1, 99), 1'b1, ERROR);
    clear_counters();
  endtask

  // owner and victim of one line
  task automatic full_owner_and_victim(input bit waiter_early);
    logic [45:0] line;
    logic [45:0] newcomer;
    int location;
    int mark;
    int owner;
    int waiter;
    int index;
    fill_set(2, 140 + waiter_early);
    line = set_lines[0];
    location = set_locations[0];
    void'(fill_at(line, (location >> 9) & 15, location & 7, 1'b1));
    wait_quiet();
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, 1'b0, HIT_EXCLUSIVE);
    wait_command(mark, DOWNGRADE, line, index);
    newcomer = new_line(2, 140 + waiter_early);
    void'(fill_line(newcomer, 1'b0));
    wait_command(mark, BACK_INVALIDATE, line, index);
    expect_command_at(index, location, "victim with a DOWNGRADE outstanding");
    notice_hold = 1'b0;
    if (waiter_early) begin
      waiter = push_snoop(line, 1'b1, MISS);
      wait_accepted(waiter);
      tick(10);
    end
    void'(release_notices(line, DOWNGRADE));
    wait_answered(owner);
    if (!waiter_early) begin
      waiter = push_snoop(line, 1'b1, MISS);
      wait_accepted(waiter);
    end
    tick(30);
    expect_unanswered(waiter, "snoop of a victim after the owner's notice");
    void'(release_notices(line, BACK_INVALIDATE));
    wait_answered(waiter);
    wait_quiet();
    if (count_commands(mark, -1, line) != 2) fail("owner and victim of one line: unexpected commands");
    one_snoop(newcomer, 1'b0, HIT_SHARED);
  endtask

  // L2 evicts the old synonym itself
  task automatic full_evict_after_synonym(input bit exclusive);
    logic [45:0] line;
    int old_location;
    int new_location;
    int mark;
    int index;
    line = new_line(3, 150 + exclusive);
    old_location = fill_at(line, 2, 1, 1'b0);
    wait_quiet();
    mark = command_total;
    new_location = fill_at(line, 11, 6, exclusive);
    l2_evict(old_location);
    wait_updates();
    one_snoop(line, 1'b0, exclusive ? HIT_EXCLUSIVE : HIT_SHARED);
    index = find_command(mark, BACK_INVALIDATE, line);
    if (index < 0) fail("synonym fill sent no back-invalidate");
    expect_command_at(index, old_location, "back-invalidate of a location the L2 evicted");
    index = find_command(mark, DOWNGRADE, line);
    if (exclusive) expect_command_at(index, new_location, "DOWNGRADE after an evict of the old location");
    one_snoop(line, 1'b1, HIT_SHARED);
  endtask

  task automatic run_fullsets();
    startup();
    full_first_snoop();
    full_stream(1'b0);
    full_stream(1'b1);
    full_synonym(1'b1);
    full_synonym(1'b0);
    full_late_evict(1'b0);
    full_late_evict(1'b1);
    full_same_l2_set(44, 2, 5);
    full_same_l2_set(46, 0, 1);
    full_in_place();
    full_owner_and_victim(1'b0);
    full_owner_and_victim(1'b1);
    full_evict_after_synonym(1'b0);
    full_evict_after_synonym(1'b1);
    htick(66);
    expect_counts(0, 0, 0, "full sets with no fault armed");
    expect_register(LOG_ADDRESS, 32'h1, 32'h0, "ECC_LOG, full sets with no fault armed");
    full_all_poisoned();
  endtask

  // ecc
  task automatic ecc_single_entry();
    logic [45:0] first;
    logic [45:0] second;
    logic [45:0] third;
    logic [45:0] absent;
    int position;
    absent = absent_line(1, 10);
    first = new_line(1, 10);
    second = new_line(1, 10);
    third = new_line(1, 10);
    void'(fill_at(first, 3, 2, 1'b1));
    void'(fill_line(second, 1'b0));
    wait_quiet();
    clear_counters();
    position = data_position(40);
    arm_inject(1, 0, position, 0, 1'b0);
    void'(fill_line(third, 1'b0));
    wait_quiet();
    wait_injected();
    one_snoop(absent, 1'b0, MISS);
    htick(66);
    expect_counts(1, 0, 0, "single error in way 0");
    expect_register(LOG_ADDRESS, 32'h007f_ffff, log_value(1'b0, 1, 10, 0, 64 + position), "ECC_LOG, single error in way 0");
    clear_counters();
    expect_counts(0, 0, 0, "after clearing");
    expect_register(LOG_ADDRESS, 32'h1, 32'h0, "ECC_LOG after clearing");
    one_snoop(first, 1'b1, HIT_EXCLUSIVE);
    one_snoop(absent, 1'b0, MISS);
    htick(66);
    expect_counts(1, 0, 0, "correction, then the write clears the error");
  endtask

  task automatic ecc_double_entry();
    logic [45:0] lines [0:3];
    int locations [0:3];
    logic [45:0] absent;
    logic [45:0] late;
    int location;
    int k;
    for (k = 0; k < 4; k++) begin
      lines[k] = new_line(2, 11);
      locations[k] = fill_line(lines[k], 1'b0);
    end
    absent = absent_line(2, 11);
    wait_quiet();
    arm_inject(2, 1, 9, 30, 1'b1);
    error_set[{8'd11, 2'd2}] = 1'b1;
    one_snoop(lines[3], 1'b1, HIT_SHARED);
    wait_injected();
    poisoned(2, 11);
    clear_counters();
    error_at_once(lines[1], 1'b0, "snoop of the uncorrectable way");
    error_at_once(lines[2], 1'b0, "downgrade of a SHARED entry beside an uncorrectable one");
    error_at_once(absent, 1'b0, "miss beside an uncorrectable entry");
    htick(66);
    expect_counts(0, 3, 0, "double error in way 1");
    expect_register(LOG_ADDRESS, 32'h007f_ffff, log_value(1'b1, 2, 11, 1, 9 ^ 30), "ECC_LOG, double error in way 1");
    error_on_notice(lines[0], 1'b1, locations[0], "invalidate of a SHARED entry beside an uncorrectable one");
    late = new_line(2, 11);
    location = fill_line(late, 1'b1);
    wait_quiet();
    error_on_notice(late, 1'b0, location, "downgrade of an EXCLUSIVE entry beside an uncorrectable one");
    error_at_once(late, 1'b0, "downgrade of the entry it made SHARED");
    one_snoop(lines[1], 1'b1, ERROR);
    htick(66);
    expect_counts(0, 8, 0, "uncorrectable entry written back unchanged");
    clear_counters();
  endtask

  task automatic ecc_pointer();
    logic [45:0] lines [0:WAYS-1];
    int locations [0:WAYS-1];
    int k;
    logic [45:0] absent;
    logic [45:0] line;
    logic [45:0] placed [0:3];
    int placed_locations [0:3];
    fill_set(3, 20);
    for (k = 0; k < WAYS; k++) begin
      lines[k] = set_lines[k];
      locations[k] = set_locations[k];
    end
    absent = absent_line(3, 20);
    placed[0] = new_line(3, 20);
    fill_victim(placed[0], lines[0], locations[0], "pointer test, first victim");
    placed_locations[0] = held_location(placed[0]);
    wait_quiet();
    arm_inject(3, 0, 57, 0, 1'b0);
    placed[1] = new_line(3, 20);
    fill_victim(placed[1], lines[1], locations[1], "pointer test, second victim");
    wait_quiet();
    wait_injected();
    clear_counters();
    one_snoop(absent, 1'b0, MISS);
    htick(66);
    expect_counts(1, 0, 0, "single error in the pointer");
    expect_register(LOG_ADDRESS, 32'h007f_ffff, log_value(1'b0, 3, 20, 12, 64 + 5), "ECC_LOG, pointer single error");
    clear_counters();
    placed[2] = new_line(3, 20);
    fill_victim(placed[2], lines[2], locations[2], "victim after a corrected pointer");
    wait_quiet();
    arm_inject(3, 0, 53, 58, 1'b1);
    placed[3] = new_line(3, 20);
    fill_victim(placed[3], lines[3], locations[3], "victim before the pointer is poisoned");
    wait_quiet();
    wait_injected();
    clear_counters();
    one_snoop(absent, 1'b0, MISS);
    htick(66);
    expect_counts(0, 1, 0, "double error in the pointer");
    expect_register(LOG_ADDRESS, 32'h007f_ffff, log_value(1'b1, 3, 20, 12, 1 ^ 6), "ECC_LOG, pointer double error");
    line = new_line(3, 20);
    fill_victim(line, placed[0], placed_locations[0], "victim after an uncorrectable pointer");
    wait_quiet();
    line = new_line(3, 20);
    fill_victim(line, placed[1], held_location(placed[1]), "victim after the pointer was replaced");
    wait_quiet();
    htick(66);
    expect_counts(0, 2, 0, "pointer replaced and written clean");
    clear_counters();
  endtask

  task automatic ecc_unread_bits();
    logic [45:0] line;
    line = new_line(0, 12);
    void'(fill_line(line, 1'b0));
    wait_quiet();
    clear_counters();
    arm_inject(0, 5, 60, 0, 1'b0);
    void'(fill_line(new_line(0, 12), 1'b0));
    wait_quiet();
    wait_injected();
    arm_inject(0, 0, 61, 0, 1'b0);
    void'(fill_line(new_line(0, 12), 1'b0));
    wait_quiet();
    wait_injected();
    arm_inject(0, 13, 4, 0, 1'b0);
    void'(fill_line(new_line(0, 12), 1'b0));
    wait_quiet();
    wait_injected();
    one_snoop(line, 1'b0, HIT_SHARED);
    htick(66);
    expect_counts(0, 0, 0, "faults in unread bits and in way 13");
  endtask

  task automatic ecc_inject_ignored();
    logic [45:0] line;
    line = new_line(3, 13);
    void'(fill_line(line, 1'b0));
    wait_quiet();
    clear_counters();
    arm_inject(3, 2, 4, 0, 1'b0);
    reg_write(INJECT_ADDRESS, inject_value(3, 7, 9, 0, 1'b0));
    expect_register(INJECT_ADDRESS, 32'h000f_ffff, inject_value(3, 2, 4, 0, 1'b0), "INJECT written while armed");
    void'(fill_line(new_line(3, 13), 1'b0));
    wait_quiet();
    wait_injected();
    one_snoop(line, 1'b0, HIT_SHARED);
    htick(66);
    expect_counts(1, 0, 0, "fault armed before an ignored write");
    expect_register(LOG_ADDRESS, 32'h007f_ffff, log_value(1'b0, 3, 13, 2, 64 + 4), "ECC_LOG, empty way with a flipped check bit");
    clear_counters();
  endtask

  task automatic ecc_scrub(input bit scrub);
    logic [45:0] line;
    logic [45:0] absent;
    int position;
    reg_write(CTRL_ADDRESS, scrub);
    htick(18);
    line = new_line(2, 30 + scrub);
    absent = absent_line(2, 30 + scrub);
    void'(fill_line(line, 1'b0));
    wait_quiet();
    position = data_position(3 + 10 * scrub);
    arm_inject(2, 0, position, 0, 1'b0);
    void'(fill_line(new_line(2, 30 + scrub), 1'b0));
    wait_quiet();
    wait_injected();
    htick(66);
    clear_counters();
    one_snoop(absent, 1'b0, MISS);
    one_snoop(absent, 1'b1, MISS);
    one_snoop(line, 1'b0, HIT_SHARED);
    htick(66);
    expect_counts(scrub ? 1 : 3, 0, 0, scrub ? "scrub on" : "scrub off");
    clear_counters();
    reg_write(CTRL_ADDRESS, 32'd0);
    htick(18);
  endtask

  // CTRL written while a fault is armed, before its row write or up to delay cycles after the fill is queued
  task automatic ecc_ctrl_while_armed(input int delay, input int set);
    int position;
    int beat;
    int k;
    position = data_position(set % 45);
    clear_counters();
    arm_inject(0, 0, position, 0, 1'b0);
    if (delay < 0) reg_write(CTRL_ADDRESS, 32'd1);

    // the first fill takes the fault, and the rest keep writing the bank while ARM clears
    void'(fill_line(new_line(0, set), 1'b0));
    for (k = 0; k < 8; k++) void'(fill_line(new_line(0, set + 1), 1'b0));
    if (delay >= 0) begin
      tick(delay);
      beat = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, 32'd1, 0, 1'b0);
      ahb_wait(beat);
    end
    wait_quiet();
    wait_injected();
    htick(18);

    // one fault in all, and scrub on
    one_snoop(absent_line(0, set), 1'b0, MISS);
    one_snoop(absent_line(0, set), 1'b1, MISS);
    one_snoop(absent_line(0, set + 1), 1'b0, MISS);
    htick(66);
    expect_counts(1, 0, 0, $sformatf("CTRL written %0d cycles after a fill with a fault armed", delay));
    expect_register(LOG_ADDRESS, 32'h007f_ffff, log_value(1'b0, 0, set, 0, 64 + position),
                    $sformatf("ECC_LOG, CTRL written %0d cycles after a fill with a fault armed", delay));
    reg_write(CTRL_ADDRESS, 32'd0);
    htick(18);
    clear_counters();
  endtask

  task automatic ecc_dropped();
    logic [45:0] absent [0:3];
    int k;
    logic [31:0] dropped;
    for (k = 0; k < 4; k++) begin
      void'(fill_line(new_line(0, 60 + k), 1'b0));
      wait_quiet();
      arm_inject(0, 0, data_position(k), 0, 1'b0);
      void'(fill_line(new_line(0, 60 + k), 1'b0));
      wait_quiet();
      wait_injected();
      absent[k] = absent_line(0, 60 + k);
    end
    clear_counters();
    for (k = 0; k < 4; k++) void'(push_snoop(absent[k], 1'b0, MISS));
    wait_quiet();
    htick(66);
    expect_counts(4, 0, -1, "four rows in error back to back");
    reg_read(DROPPED_ADDRESS, dropped);
    if (dropped < 2 || dropped > 3) fail($sformatf("four rows in error in four cycles: ECC_DROPPED %0d, expected 2 or 3", dropped));
    clear_counters();
  endtask

  // fills into a full set with way 9 poisoned
  task automatic ecc_full_set_poisoned_way();
    logic [45:0] lines [0:WAYS-1];
    int locations [0:WAYS-1];
    logic [45:0] fresh [0:WAYS-1];
    int way;
    int k;
    fill_set(0, 77);
    for (k = 0; k < WAYS; k++) begin
      lines[k] = set_lines[k];
      locations[k] = set_locations[k];
    end
    arm_inject(0, 9, 14, 15, 1'b1);
    error_set[{8'd77, 2'd0}] = 1'b1;
    l2_state_fill(locations[WAYS - 1], !loc_exclusive[locations[WAYS - 1]]);
    wait_quiet();
    wait_injected();
    poisoned(0, 77);
    update_ready_low_cycles = 0;
    update_ready_watch = 1'b1;
    for (way = 0; way < WAYS; way++) begin
      if (way != 9) begin
        fresh[way] = new_line(0, 77);
        fill_victim(fresh[way], lines[way], locations[way], "victim with way 9 uncorrectable");
        tick(4);
      end
    end
    wait_quiet();
    update_ready_watch = 1'b0;
    if (update_ready_low_cycles != 0) fail($sformatf("update_ready low for %0d cycles with a poisoned way", update_ready_low_cycles));
    one_snoop(lines[9], 1'b0, ERROR);
    for (k = 0; k < WAYS; k++) if (k != 9) one_snoop(fresh[k], 1'b0, ANY);
    clear_counters();
  endtask

  task automatic wait_log(input logic [31:0] expected, input string what);
    logic [31:0] value;
    int start;
    start = hcycle;
    reg_read(LOG_ADDRESS, value);
    while ((value & 32'h007f_ffff) !== expected) begin
      if (hcycle - start > 70) begin
        fail($sformatf("%s: ECC_LOG reads %h, expected %h", what, value, expected));
        return;
      end
      reg_read(LOG_ADDRESS, value);
    end
  endtask

  // synonym over an uncorrectable entry
  task automatic ecc_synonym_uncorrectable(input bit invalidate);
    logic [45:0] line;
    int set;
    int old_location;
    int new_location;
    int mark;
    set = 14 + invalidate;
    line = new_line(1, set);
    old_location = fill_at(line, 2, 3, 1'b1);
    wait_quiet();
    arm_inject(1, 0, 7, 33, 1'b1);
    error_set[{set[7:0], 2'd1}] = 1'b1;
    l2_state_fill(old_location, 1'b1);
    wait_quiet();
    wait_injected();
    poisoned(1, set);
    clear_counters();
    mark = command_total;
    new_location = fill_at(line, 9, 5, 1'b1);
    wait_quiet();
    if (count_commands(mark, BACK_INVALIDATE, line) != 0) fail("synonym fill over an uncorrectable entry sent a back-invalidate");
    error_on_notice(line, invalidate, new_location, invalidate ? "invalidate after a synonym fill over an uncorrectable entry" :
                    "downgrade after a synonym fill over an uncorrectable entry");
    error_at_once(line, invalidate, "second snoop after a synonym fill over an uncorrectable entry");
    if (count_commands(mark, BACK_INVALIDATE, line) != 0) fail("back-invalidate of a line held only in an uncorrectable entry");
    htick(66);
    expect_counts(0, 3, 0, "synonym fill over an uncorrectable entry");
    expect_register(LOG_ADDRESS, 32'h007f_ffff, log_value(1'b1, 1, set, 0, 7 ^ 33), "ECC_LOG, synonym over an uncorrectable entry");
    clear_counters();
  endtask

  // waiters parked behind an owner in a set with an uncorrectable entry read nothing until they replay
  task automatic ecc_park_beside_uncorrectable(input bit invalidate);
    logic [45:0] line;
    int set;
    int location;
    int mark;
    int owner;
    int waiters [0:2];
    int index;
    int k;
    string what;
    set = 50 + invalidate;
    what = invalidate ? "invalidates parked beside an uncorrectable entry" : "downgrades parked beside an uncorrectable entry";
    line = new_line(2, set);
    location = fill_line(line, 1'b1);
    void'(fill_line(new_line(2, set), 1'b0));
    wait_quiet();
    arm_inject(2, 1, 12, 41, 1'b1);
    error_set[{set[7:0], 2'd2}] = 1'b1;
    l2_state_fill(location, 1'b1);
    wait_quiet();
    wait_injected();
    poisoned(2, set);
    clear_counters();

    // owner, then three waiters
    mark = command_total;
    notice_hold = 1'b1;
    owner = push_snoop(line, 1'b0, ERROR);
    wait_command(mark, DOWNGRADE, line, index);
    notice_hold = 1'b0;
    expect_command_at(index, location, what);
    for (k = 0; k < 3; k++) begin
      waiters[k] = push_snoop(line, invalidate, ERROR);
      wait_accepted(waiters[k]);
    end
    tick(20);
    htick(66);
    expect_counts(0, 1, 0, {what, ", owner read and waiters parked"});
    expect_unanswered(owner, what);
    for (k = 0; k < 3; k++) expect_unanswered(waiters[k], what);

    // each waiter reads the set once, after the notice
    void'(release_notices(line, DOWNGRADE));
    wait_answered(owner);
    for (k = 0; k < 3; k++) wait_answered(waiters[k]);
    for (k = 0; k < 3; k++)
      if (index >= 0 && id_answer[waiters[k]] <= log_notice[index % LOG_SIZE])
        fail($sformatf("%s: waiter answered at %0d, the DOWNGRADE noticed at %0d", what, id_answer[waiters[k]],
                       log_notice[index % LOG_SIZE]));
    wait_quiet();
    if (count_commands(mark, INVALIDATE, line) != invalidate)
      fail($sformatf("%s: %0d INVALIDATE commands, expected %0d", what, count_commands(mark, INVALIDATE, line), invalidate));
    if (count_commands(mark, DOWNGRADE, line) != 1) fail({what, ": a waiter sent a DOWNGRADE"});
    htick(66);
    expect_counts(0, 4, -1, {what, ", after the replays"});
    clear_counters();
  endtask

  // double error in every decoder
  task automatic ecc_every_decoder();
    int bank;
    int way;
    int set;
    int bit0;
    int bit1;
    int total;
    clear_counters();
    total = 0;
    for (bank = 0; bank < 4; bank++) begin
      for (way = 0; way <= WAYS; way++) begin
        set = 160 + way;
        if (way < WAYS) begin
          bit0 = (5 * way + 3 * bank) % 52;
          bit1 = (bit0 + 11 + 2 * way) % 52;
          arm_inject(bank, way, bit0, bit1, 1'b1);
        end else begin
          bit0 = 52 + bank;
          bit1 = 59 - bank;
          arm_inject(bank, 0, bit0, bit1, 1'b1);
          error_set[{set[7:0], bank[1:0]}] = 1'b1;
        end
        void'(fill_line(new_line(bank, set), 1'b0));
        wait_quiet();
        wait_injected();
        if (way < WAYS) begin
          poisoned(bank, set);
          one_snoop(absent_line(bank, set), way & 1, ERROR);
          wait_log(log_value(1'b1, bank, set, way, bit0 ^ bit1), $sformatf("double error in bank %0d way %0d", bank, way));
        end else begin
          one_snoop(absent_line(bank, set), 1'b1, MISS);
          wait_log(log_value(1'b1, bank, set, 12, (bit0 - 52) ^ (bit1 - 52)), $sformatf("double error in the pointer of bank %0d", bank));
        end
        total = total + 1;
      end
    end
    htick(66);
    expect_counts(0, total, 0, "a double error in every decoder");
    clear_counters();
  endtask

  task automatic run_ecc();
    startup();
    expect_counts(0, 0, 0, "after reset");
    expect_register(LOG_ADDRESS, 32'hffff_ffff, 32'd0, "ECC_LOG after reset");
    ecc_single_entry();
    ecc_double_entry();
    ecc_pointer();
    ecc_unread_bits();
    ecc_inject_ignored();
    ecc_scrub(1'b0);
    ecc_scrub(1'b1);
    ecc_scrub(1'b0);
    for (int delay = -1; delay < 40; delay += 3) ecc_ctrl_while_armed(delay, 100 + 2 * ((delay + 1) / 3));
    ecc_dropped();
    ecc_full_set_poisoned_way();
    ecc_synonym_uncorrectable(1'b1);
    ecc_synonym_uncorrectable(1'b0);
    ecc_park_beside_uncorrectable(1'b0);
    ecc_park_beside_uncorrectable(1'b1);
    ecc_every_decoder();
  endtask

  // resets
  task automatic pulse_rst_n(input int length);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
  endtask

  task automatic assert_hresetn();
    hreset_hold = 1'b1;
    hreset_low_edges = 0;
  endtask

  task automatic release_hresetn(input int length);
    while (hreset_low_edges < length - 1) @(negedge hclk);
    hreset_hold = 1'b0;
  endtask

  // the first snoop and update after rst_n are offered before the readies rise
  task automatic first_after_rst_n();
    int bank;
    logic [45:0] line;
    int id;
    int start;
    bank = random_range(0, 3);
    line = new_line(bank, random_range(0, 255));
    id = push_snoop(absent_line(line[1:0], 5), 1'b1, MISS);
    void'(fill_line(line, 1'b1));
    start = update_tail;
    wait_up();
    wait_accepted(id);
    if (id_accept[id] != snoop_ready_cycle)
      fail($sformatf("first snoop after rst_n taken at %0d, snoop_ready rose at %0d", id_accept[id], snoop_ready_cycle));
    while (update_head < start) tick(1);
    if (update_queue_accept[(start - 1) % QUEUE] != update_ready_cycle)
      fail($sformatf("first update after rst_n taken at %0d, update_ready rose at %0d", update_queue_accept[(start - 1) % QUEUE], update_ready_cycle));
    wait_answered(id);
    wait_quiet();
    one_snoop(line, 1'b0, HIT_EXCLUSIVE);
  endtask

  task automatic first_after_hresetn(input logic [31:0] value);
    int beat;
    beat = ahb_push(1'b1, NONSEQ, 1'b1, INJECT_ADDRESS, 3'd2, value, 0, 1'b1);
    ahb_wait(beat);
    expect_register(INJECT_ADDRESS, 32'h000f_ffff, value, "write in the first cycle after hresetn");
  endtask

  task automatic traffic_on(input logic [3:0] banks);
    traffic_banks = banks;
    traffic_locations = 2048;
    traffic_hit_percent = 25;
    traffic_updates = 1'b1;
    traffic_snoops = 1'b1;
  endtask

  task automatic traffic_off();
    traffic_updates = 1'b0;
    traffic_snoops = 1'b0;
    wait_quiet();
    traffic_banks = 4'hf;
  endtask

  task automatic reset_rst_n_alone();
    logic [31:0] value;
    int beat;
    int stale;
    int k;
    reg_write(CTRL_ADDRESS, 32'd1);
    traffic_on(4'hf);
    tick(random_range(300, 700));
    hold_stale = 1'b1;
    rst_n = 1'b0;
    beat = ahb_push(1'b1, NONSEQ, 1'b0, ID_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    tick(24);
    rst_n = 1'b1;
    traffic_updates = 1'b0;
    traffic_snoops = 1'b0;
    ahb_wait(beat);
    if (beat_rdata[beat % BEATS] !== 32'h5346_0100) fail("ID read during rst_n");
    stale = 0;
    for (k = 0; k < SLOTS; k++)
      if (slot_valid[k] && slot_epoch[k] != epoch) stale = stale + 1;
    $display("rst_n alone: %0d commands outstanding across the reset", stale);
    reg_read(STATUS_ADDRESS, value);
    if (value[0] !== 1'b0) fail("STATUS.READY high during initialisation");
    first_after_rst_n();
    hold_stale = 1'b0;
    wait_status_ready();
    expect_register(CTRL_ADDRESS, 32'h1, 32'h1, "CTRL after rst_n alone");
    race_stale_notices();
    reg_write(CTRL_ADDRESS, 32'd0);
  endtask

  // notices of commands sent before rst_n arrive while new records hold the same identifiers
  task automatic race_stale_notices();
    logic [45:0] lines [0:3];
    int ids [0:3];
    int k;
    for (k = 0; k < 4; k++) begin
      lines[k] = new_line(k, 210);
      void'(fill_line(lines[k], 1'b1));
    end
    wait_updates();
    tick(20);
    notice_hold = 1'b1;
    for (k = 0; k < 4; k++) ids[k] = push_snoop(lines[k], 1'b1, HIT_EXCLUSIVE);
    for (k = 0; k < 4; k++) wait_accepted(ids[k]);
    tick(20);
    notice_hold = 1'b0;
    for (k = 0; k < SLOTS; k++)
      if (slot_valid[k] && slot_epoch[k] != epoch) begin
        slot_hold[k] = 1'b0;
        slot_due[k] = cycle;
      end
    tick(60);
    for (k = 0; k < 4; k++) expect_unanswered(ids[k], "owner after stale notices");
    release_all();
    for (k = 0; k < 4; k++) wait_answered(ids[k]);
    wait_quiet();
  endtask

  task automatic reset_hresetn_alone();
    logic [45:0] lines [0:3];
    int k;
    traffic_on(4'b1101);
    tick(200);
    reg_write(CTRL_ADDRESS, 32'd1);
    arm_inject(1, 0, 9, 30, 1'b1);
    htick(10);
    tick(random_range(0, 3));
    assert_hresetn();
    release_hresetn(8);
    first_after_hresetn(inject_value(2, 12, 3, 0, 1'b0) & ~32'd1);
    expect_register(CTRL_ADDRESS, 32'h1, 32'h0, "CTRL after hresetn");
    expect_register(STATUS_ADDRESS, 32'h3, 32'h1, "STATUS after hresetn");
    expect_counts(0, 0, 0, "counters after hresetn");
    htick(20);
    for (k = 0; k < 4; k++) begin
      lines[k] = new_line(1, 70 + k);
      void'(fill_line(lines[k], 1'b1));
    end
    tick(100);
    traffic_off();
    for (k = 0; k < 4; k++) one_snoop(lines[k], 1'b0, HIT_EXCLUSIVE);
    one_snoop(absent_line(1, 70), 1'b0, MISS);
    htick(66);
    expect_counts(0, 0, 0, "cancelled injection and scrub after hresetn");
  endtask

  task automatic reset_both();
    traffic_on(4'hf);
    tick(random_range(200, 500));
    rst_n = 1'b0;
    assert_hresetn();
    traffic_updates = 1'b0;
    traffic_snoops = 1'b0;
    release_hresetn(8);
    first_after_hresetn(inject_value(1, 14, 2, 0, 1'b0) & ~32'd1);
    tick(24);
    rst_n = 1'b1;
    first_after_rst_n();
    wait_status_ready();
    expect_register(CTRL_ADDRESS, 32'h1, 32'h0, "CTRL after both resets");
  endtask

  // single error in way 0 of bank 2 set 25
  task automatic make_error_row(input int position);
    logic [45:0] line;
    line = new_line(2, 25);
    void'(fill_line(line, 1'b0));
    wait_quiet();
    arm_inject(2, 0, position, 0, 1'b0);
    void'(fill_line(new_line(2, 25), 1'b0));
    wait_quiet();
  endtask

  // a record cut by a reset is lost whole or logged right
  task automatic check_record(input int position, input string what, inout int logged);
    logic [31:0] log;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] dropped;
    reg_read(LOG_ADDRESS, log);
    reg_read(CORRECTED_ADDRESS, corrected);
    reg_read(UNCORRECTABLE_ADDRESS, uncorrectable);
    reg_read(DROPPED_ADDRESS, dropped);
    if (log[0] === 1'b1) begin
      logged = logged + 1;
      if (log[22:0] !== log_value(1'b0, 2, 25, 0, 64 + position) || corrected !== 32'd1 || uncorrectable !== 32'd0 || dropped !== 32'd0)
        fail($sformatf("%s: log %h corrected %0d uncorrectable %0d dropped %0d", what, log, corrected, uncorrectable, dropped));
    end else if (log !== 32'd0 || corrected !== 32'd0 || uncorrectable !== 32'd0 || dropped > 32'd1) begin
      fail($sformatf("%s: record lost but log %h corrected %0d uncorrectable %0d dropped %0d", what, log, corrected, uncorrectable, dropped));
    end
    clear_counters();
  endtask

  task automatic step_rst_n_record(input int first, input int last);
    int k;
    int logged;
    int position;
    logged = 0;
    for (k = first; k <= last; k++) begin
      position = data_position(k % 45);
      make_error_row(position);
      wait_injected();
      clear_counters();
      void'(push_snoop(absent_line(2, 25), 1'b0, MISS));
      tick(k);
      pulse_rst_n(24);
      wait_up();
      htick(80);
      check_record(position, $sformatf("rst_n %0d cycles into a record transfer", k), logged);
    end
    $display("rst_n stepped over a record transfer: %0d of %0d records logged", logged, last - first + 1);
  endtask

  task automatic step_hresetn_record(input int first, input int last);
    int k;
    int id;
    int logged;
    int position;
    logged = 0;
    position = data_position(21);
    make_error_row(position);
    wait_injected();
    clear_counters();
    for (k = first; k <= last; k++) begin
      id = push_snoop(absent_line(2, 25), 1'b0, MISS);
      tick(k);
      assert_hresetn();
      release_hresetn(8);
      wait_answered(id);
      htick(80);
      check_record(position, $sformatf("hresetn %0d cycles into a record transfer", k), logged);
    end
    $display("hresetn stepped over a record transfer: %0d of %0d records logged", logged, last - first + 1);
  endtask

  // with scrub on, the first read clears the error
  task automatic expect_scrub(input bit scrub, input string what);
    logic [31:0] value;
    int position;
    position = data_position(33);
    make_error_row(position);
    wait_injected();
    clear_counters();
    one_snoop(absent_line(2, 25), 1'b0, MISS);
    one_snoop(absent_line(2, 25), 1'b0, MISS);
    htick(66);
    reg_read(CORRECTED_ADDRESS, value);
    if (value !== (scrub ? 32'd1 : 32'd2)) fail($sformatf("%s: %0d corrected reads, scrub should be %0d", what, value, scrub));
    clear_counters();
  endtask

  task automatic step_rst_n_config(input int first, input int last);
    int k;
    int beat;
    bit scrub;
    for (k = first; k <= last; k++) begin
      scrub = !(k & 1);
      beat = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, scrub, 0, 1'b0);
      ahb_wait(beat);
      tick(k);
      pulse_rst_n(24);
      wait_up();
      expect_scrub(scrub, $sformatf("rst_n %0d cycles after a CTRL write", k));
    end
    reg_write(CTRL_ADDRESS, 32'd0);
  endtask

  task automatic step_hresetn_config(input int first, input int last);
    int k;
    int beat;
    for (k = first; k <= last; k++) begin
      beat = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, 32'd1, 0, 1'b0);
      ahb_wait(beat);
      tick(k);
      assert_hresetn();
      release_hresetn(8);
      htick(18);
      expect_scrub(1'b0, $sformatf("hresetn %0d cycles after a CTRL write", k));
    end
  endtask

  task automatic run_resets();
    hclk_period = 4.987;
    reset_noise = 1'b1;
    startup();
    reset_noise = 1'b0;
    reset_rst_n_alone();
    reset_hresetn_alone();
    reset_both();
    step_rst_n_record(0, 47);
    step_hresetn_record(0, 47);
    step_rst_n_config(0, 39);
    step_hresetn_config(0, 39);
  endtask

  // negedges to wait, at least lead, so that the next clk edge comes low to high ps after an hclk edge
  function automatic int edges_to_hclk_phase(input int lead, input longint low, input longint high);
    longint since;
    for (int count = lead; count < lead + 20000; count++) begin
      since = (clk_rise_ps + clk_step_ps * (count + 1) - hclk_rise_ps) % hclk_step_ps;
      if (since >= low && since <= high) return count;
    end
    fail($sformatf("bench: no clk edge %0d to %0d ps after an hclk edge", low, high));
    return lead;
  endfunction

  task automatic record_at_hclk_phase(input int delay, input longint low, input longint high, output bit logged);
    int position;
    int wait_edges;
    int count;
    position = data_position(random_range(0, 44));
    make_error_row(position);
    wait_injected();
    clear_counters();
    tick(1);
    wait_edges = edges_to_hclk_phase(delay, low, high);
    tick(wait_edges - delay);
    void'(push_snoop(absent_line(2, 25), 1'b0, MISS));
    tick(delay);
    pulse_rst_n(24);
    wait_up();
    htick(80);
    count = 0;
    check_record(position, $sformatf("rst_n %0d cycles after the snoop, hclk edge %0d to %0d ps before rst_n is sampled",
                                     delay, low, high), count);
    logged = count != 0;
  endtask

  // Whether a record crosses is settled in the clk domain when rst_n falls, so the hclk phase must not change
  // it. The near phase leaves a request raised at the edge that first samples rst_n low, and dropped four clk
  // cycles later, between two hclk edges.
  task automatic step_rst_n_hclk_phase(input int first, input int last);
    longint drift;
    bit near_logged;
    bit far_logged;
    int logged;
    int lost;
    drift = hclk_step_ps % clk_step_ps;
    if (drift < 2) fail($sformatf("bench: hclk period %0d ps leaves no room before a clk edge", hclk_step_ps));
    logged = 0;
    lost = 0;
    for (int delay = first; delay <= last; delay++) begin
      record_at_hclk_phase(delay, 1, drift - 1, near_logged);
      record_at_hclk_phase(delay, hclk_step_ps / 2 - 300, hclk_step_ps / 2 + 300, far_logged);
      if (near_logged != far_logged)
        fail($sformatf("rst_n %0d cycles after the snoop: record %0s with an hclk edge just before rst_n is sampled, %0s half an hclk cycle before",
                       delay, near_logged ? "logged" : "lost", far_logged ? "logged" : "lost"));
      if (near_logged) logged = logged + 1;
      else lost = lost + 1;
    end
    if (logged == 0 || lost == 0) fail($sformatf("bench: the rst_n sweep never reached the start of a record transfer (%0d logged, %0d lost)", logged, lost));
    $display("rst_n over a record transfer at two hclk phases, hclk %0d ps: %0d of %0d records logged", hclk_step_ps, logged, logged + lost);
  endtask

  task automatic run_phases();
    // 0.24% slow and no multiple of 10 ps, so the clk edges fall at every second picosecond of an hclk cycle in turn
    hclk_period = 5.012;
    startup();
    step_rst_n_hclk_phase(0, 31);
  endtask

  // injection over hresetn

  // single error in way 0 of bank 3 set 200, so that a snoop of the set starts a count report
  task automatic make_report_row();
    void'(fill_line(new_line(3, 200), 1'b0));
    wait_quiet();
    arm_inject(3, 0, data_position(20), 0, 1'b0);
    fill_and_settle(new_line(3, 200), 1'b0);
    wait_injected();
  endtask

  // ps from the hclk edge that comes edges after the last one to the next clk edge
  function automatic longint clk_gap(input int edges);
    longint at;
    at = hclk_rise_ps + edges * hclk_step_ps;
    return clk_step_ps - (at - clk_rise_ps) % clk_step_ps;
  endfunction

  // A fault armed in bank 0 meets hresetn and a bank 0 fill accepted ahead clk edges before the first clk edge after
  // the release. Whether the old fault is written is left open, but bank 1, armed in the first transfer after the
  // release, must stay armed until a bank 1 row write takes its fault.
  task automatic inject_over_hresetn(input int ahead, input int length, input int quarter, input bit report, input bit odd,
                                     input int point);
    int lead;
    longint release_ps;
    longint gap;
    int release_edge;
    int fill_edge;
    int update;
    int snoop;
    int way;
    int position;
    int beat;
    int released;
    bit held;
    logic [31:0] armed;
    logic [31:0] value;
    logic [31:0] status;
    string what;
    way = 1 + point % 11;
    position = 1 + (point * 7) % 51;
    armed = inject_value(1, way, position, 0, 1'b0);
    arm_inject(0, 0, 0, 0, 1'b0);

    // release edge with the next clk edge in the given quarter of a clk cycle after it
    htick(1);
    lead = 14;
    gap = clk_gap(lead + length);
    while (lead < 200 && (gap <= quarter * clk_step_ps / 4 || gap >= (quarter + 1) * clk_step_ps / 4)) begin
      lead = lead + 1;
      gap = clk_gap(lead + length);
    end
    if (gap <= quarter * clk_step_ps / 4 || gap >= (quarter + 1) * clk_step_ps / 4)
      fail($sformatf("bench: hclk period %0d ps never brings a clk edge into quarter %0d after an hclk edge", hclk_step_ps, quarter));
    release_ps = hclk_rise_ps + (lead + length) * hclk_step_ps;
    release_edge = cycle + (release_ps - clk_rise_ps) / clk_step_ps + 1;
    fill_edge = release_edge - ahead;
    what = $sformatf("bank 0 fill at clk edge %0d from the first after hresetn rises, hresetn %0d cycles, clk edge %0d ps after the release, %0s arming",
                     -ahead, length, gap, odd ? "odd" : "even");
    if (report) what = {what, ", count report in flight"};

    // a bank 3 read four edges ahead keeps the report crossing busy when the fill writes its row
    snoop = -1;
    fork
      begin
        htick(lead);
        assert_hresetn();
        release_hresetn(length);
        released = hcycle + 1;
        beat = ahb_push(1'b1, NONSEQ, 1'b1, INJECT_ADDRESS, 3'd2, armed, 0, 1'b1);
        ahb_wait(beat);
      end
      begin
        while (cycle < fill_edge - 6) @(negedge clk);
        if (report) snoop = push_snoop(absent_line(3, 200), 1'b0, MISS);
        while (cycle < fill_edge - 2) @(negedge clk);
        void'(fill_line(new_line(0, point), 1'b0));
        update = update_tail - 1;
      end
    join

    // no row write in bank 1 yet
    held = 1'b1;
    while (held && hcycle - released < 48) begin
      reg_read(INJECT_ADDRESS, value);
      reg_read(STATUS_ADDRESS, status);
      if ((value & 32'h000f_ffff) !== armed || status[1] !== 1'b1) begin
        fail($sformatf("INJECT reads %h and STATUS %h %0d hclk cycles after hresetn rose, written with %h in the first transfer, no row write in bank 1 (%s)",
                       value, status, hcycle - released, armed, what));
        held = 1'b0;
      end
    end
    wait_quiet();
    if (hreset_rise_ps != release_ps) fail($sformatf("bench: hresetn rose at %0d ps, planned for %0d ps", hreset_rise_ps, release_ps));
    if (update_queue_accept[update % QUEUE] != fill_edge)
      fail($sformatf("bench: bank 0 fill taken at clk edge %0d, planned for %0d", update_queue_accept[update % QUEUE], fill_edge));

    // the bank 1 fill takes the fault
    fill_and_settle(new_line(1, point), 1'b0);
    wait_injected({"the bank 1 fill, ", what});

    // counts from the bank 3 read land within 64 hclk cycles, before the clear
    if (snoop >= 0) while (cycle - id_answer[snoop] < 66 * 4) tick(1);
    clear_counters();
    one_snoop(absent_line(1, point), 1'b0, MISS);
    wait_log(log_value(1'b0, 1, point, way, 64 + position), what);
    expect_counts(1, 0, 0, what);
  endtask

  task automatic run_inject_reset();
    int point;
    int step;
    hclk_period = 5.012;
    startup();
    make_report_row();

    // hresetn ahead of each bank 0 arming, so that it is the first since hresetn
    point = 0;
    for (step = 0; step <= 64; step++) begin
      assert_hresetn();
      release_hresetn(8);
      htick(18);
      inject_over_hresetn(48 - step, 8 + step % 3, (step / 2) % 4, step % 2, 1'b1, point);
      point = point + 1;
    end

    // each bank 0 arming is now the second since hresetn, after the bank 1 one
    for (step = 0; step <= 64; step++) begin
      inject_over_hresetn(48 - step, 8 + step % 3, (step / 2 + 2) % 4, !(step % 2), 1'b0, point);
      point = point + 1;
    end
    $display("injection over hresetn: %0d bank 0 fills from 48 clk edges before to 16 after the release, hclk %0d ps", point, hclk_step_ps);
  endtask

  // ahb
  task automatic run_ahb();
    int beats [0:15];
    logic [31:0] draws [0:2];
    int k;
    startup();
    expect_register(ID_ADDRESS, 32'hffff_ffff, 32'h5346_0100, "ID");

    // sizes
    for (k = 0; k < 4; k++) begin
      beats[k] = ahb_push(1'b1, NONSEQ, 1'b0, ID_ADDRESS + k, 3'd0, 32'd0, 0, 1'b0);
    end
    beats[4] = ahb_push(1'b1, NONSEQ, 1'b0, ID_ADDRESS + 2, 3'd1, 32'd0, 0, 1'b0);
    ahb_wait(beats[4]);
    for (k = 0; k < 5; k++)
      if (beat_rdata[beats[k] % BEATS] !== 32'h5346_0100) fail($sformatf("narrow read %0d of ID returns %h", k, beat_rdata[beats[k] % BEATS]));
    reg_write(CTRL_ADDRESS, 32'd1);
    expect_register(CTRL_ADDRESS, 32'h1, 32'h1, "CTRL word write");
    beats[0] = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd0, 32'd0, 0, 1'b0);
    beats[1] = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd1, 32'd0, 0, 1'b0);
    beats[2] = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS + 1, 3'd2, 32'd0, 0, 1'b0);
    ahb_wait(beats[2]);
    expect_register(CTRL_ADDRESS, 32'h1, 32'h1, "CTRL after byte, halfword and unaligned writes");

    // unmapped addresses
    reg_write(12'h804, 32'd0);
    reg_write(12'h404, 32'd0);
    reg_write(12'h024, 32'd0);
    expect_register(CTRL_ADDRESS, 32'h1, 32'h1, "CTRL after writes to unmapped addresses");
    expect_register(12'h020, 32'hffff_ffff, 32'd0, "unmapped 0x020");
    expect_register(12'h100, 32'hffff_ffff, 32'd0, "unmapped 0x100");
    expect_register(12'h400, 32'hffff_ffff, 32'd0, "unmapped 0x400");
    expect_register(12'h800, 32'hffff_ffff, 32'd0, "unmapped 0x800");
    expect_register(12'hffc, 32'hffff_ffff, 32'd0, "unmapped 0xffc");

    // back to back, write then read
    beats[0] = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[1] = ahb_push(1'b1, NONSEQ, 1'b0, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[2] = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, 32'd1, 0, 1'b0);
    beats[3] = ahb_push(1'b1, NONSEQ, 1'b0, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[4] = ahb_push(1'b1, NONSEQ, 1'b0, ID_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[5] = ahb_push(1'b1, IDLE, 1'b0, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[6] = ahb_push(1'b1, NONSEQ, 1'b0, STATUS_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[7] = ahb_push(1'b0, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[8] = ahb_push(1'b1, NONSEQ, 1'b0, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[9] = ahb_push(1'b1, IDLE, 1'b1, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[10] = ahb_push(1'b1, NONSEQ, 1'b0, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    ahb_wait(beats[10]);
    if (beat_rdata[beats[1] % BEATS][0] !== 1'b0) fail("read right after a write of CTRL returns the old value");
    if (beat_rdata[beats[3] % BEATS][0] !== 1'b1) fail("read right after a second write of CTRL returns the old value");
    if (beat_rdata[beats[4] % BEATS] !== 32'h5346_0100) fail("ID in a back-to-back read");
    if (beat_rdata[beats[6] % BEATS][0] !== 1'b1) fail("STATUS.READY after an IDLE");
    if (beat_rdata[beats[8] % BEATS][0] !== 1'b1) fail("write to another slave reached CTRL");
    if (beat_rdata[beats[10] % BEATS][0] !== 1'b1) fail("IDLE transfer with hwrite wrote CTRL");

    // bursts with busy cycles, served as single transfers
    beats[0] = ahb_push(1'b1, NONSEQ, 1'b0, ID_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[1] = ahb_push(1'b1, SEQ, 1'b0, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[2] = ahb_push(1'b1, BUSY, 1'b0, STATUS_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[3] = ahb_push(1'b1, SEQ, 1'b0, STATUS_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[4] = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[5] = ahb_push(1'b1, SEQ, 1'b1, STATUS_ADDRESS, 3'd2, 32'hffff_ffff, 0, 1'b0);
    beats[6] = ahb_push(1'b1, BUSY, 1'b1, INJECT_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
    beats[7] = ahb_push(1'b1, SEQ, 1'b1, INJECT_ADDRESS, 3'd2, inject_value(3, 12, 1, 2, 1'b0) & ~32'd1, 0, 1'b0);
    ahb_wait(beats[7]);
    if (beat_rdata[beats[0] % BEATS] !== 32'h5346_0100) fail("burst read of ID");
    if (beat_rdata[beats[1] % BEATS][0] !== 1'b1) fail("burst read of CTRL");
    if (beat_rdata[beats[3] % BEATS][0] !== 1'b1) fail("burst read of STATUS");
    expect_register(CTRL_ADDRESS, 32'h1, 32'h0, "CTRL after a burst write");
    expect_register(INJECT_ADDRESS, 32'h000f_ffff, inject_value(3, 12, 1, 2, 1'b0) & ~32'd1, "INJECT after a burst write");

    // another slave's wait states
    beats[0] = ahb_push(1'b0, NONSEQ, 1'b0, 12'h100, 3'd2, 32'd0, 0, 1'b0);
    beats[1] = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, 32'd1, 3, 1'b0);
    beats[2] = ahb_push(1'b0, NONSEQ, 1'b1, 12'h100, 3'd2, 32'd0, 0, 1'b0);
    beats[3] = ahb_push(1'b1, NONSEQ, 1'b0, CTRL_ADDRESS, 3'd2, 32'd0, 2, 1'b0);
    ahb_wait(beats[3]);
    if (beat_rdata[beats[3] % BEATS][0] !== 1'b1) fail("write held by another slave's wait states");

    // read-clear registers
    clear_counters();
    expect_counts(0, 0, 0, "after clearing");

    // injection register
    reg_write(INJECT_ADDRESS, inject_value(3, 12, 7, 8, 1'b1));
    expect_register(INJECT_ADDRESS, 32'h000f_ffff, inject_value(3, 12, 7, 8, 1'b1), "INJECT armed with way 12");
    expect_register(STATUS_ADDRESS, 32'h3, 32'h3, "STATUS with a fault armed");
    reg_write(INJECT_ADDRESS, 32'd0);
    expect_register(INJECT_ADDRESS, 32'h000f_ffff, inject_value(3, 12, 7, 8, 1'b1), "INJECT written while armed");
    htick(18);
    k = fill_line(new_line(3, 5), 1'b0);
    wait_quiet();
    wait_injected();
    expect_register(INJECT_ADDRESS, 32'h000f_fffe, inject_value(3, 12, 7, 8, 1'b1), "INJECT fields after way 12");
    htick(66);
    expect_counts(0, 0, 0, "way 12 arms nothing");

    // random mix
    for (k = 0; k < 200; k++) begin
      draws[0] = random32();
      draws[1] = random32();
      draws[2] = random32();
      case (draws[0] % 6)
        0: beats[0] = ahb_push(1'b1, IDLE, draws[0][8], draws[1], 3'd2, draws[2], 0, 1'b0);
        1: beats[0] = ahb_push(1'b1, NONSEQ, 1'b0, (draws[1] & 32'd7) << 2, draws[2] % 3, 32'd0, 0, 1'b0);
        2: beats[0] = ahb_push(1'b0, NONSEQ, draws[0][8], draws[1], 3'd2, draws[2], draws[0][10:9] % 3, 1'b0);
        3: beats[0] = ahb_push(1'b1, NONSEQ, 1'b1, CTRL_ADDRESS, 3'd2, draws[1] & 1, 0, 1'b0);
        default: beats[0] = ahb_push(1'b1, NONSEQ, 1'b0, ID_ADDRESS, 3'd2, 32'd0, 0, 1'b0);
      endcase
      if (beat_select[beats[0] % BEATS] && beat_trans[beats[0] % BEATS] == NONSEQ && !beat_write[beats[0] % BEATS] &&
          beat_addr[beats[0] % BEATS] == ID_ADDRESS) begin
        ahb_wait(beats[0]);
        if (beat_rdata[beats[0] % BEATS] !== 32'h5346_0100) fail("ID in the random mix");
      end
    end
    ahb_wait(beat_tail - 1);
    reg_write(CTRL_ADDRESS, 32'd0);
    expect_register(CTRL_ADDRESS, 32'h1, 32'h0, "CTRL at the end");
    one_snoop(absent_line(0, 0), 1'b0, MISS);
  endtask

  // backpressure
  task automatic run_backpressure();
    int accepted_before;
    int bank;
    startup();
    traffic_on(4'hf);
    traffic_locations = 4096;
    traffic_hit_percent = 30;
    tick(1500);

    response_ready_low = 1'b1;
    accepted_before = snoops_accepted;
    tick(400);
    if (snoops_accepted - accepted_before > 200) fail($sformatf("%0d snoops taken with response_ready low", snoops_accepted - accepted_before));
    response_ready_low = 1'b0;
    tick(300);

    command_ready_low = 1'b1;
    tick(400);
    command_ready_low = 1'b0;
    tick(300);

    response_ready_low = 1'b1;
    command_ready_low = 1'b1;
    tick(400);
    response_ready_low = 1'b0;
    command_ready_low = 1'b0;
    tick(300);

    notice_hold = 1'b1;
    tick(300);
    notice_hold = 1'b0;
    release_all();
    tick(300);

    response_ready_percent = 50;
    command_ready_percent = 50;
    notice_max = 60;
    tick(2000);
    response_ready_percent = 10;
    command_ready_percent = 10;
    tick(1500);
    response_ready_percent = 100;
    command_ready_percent = 100;
    notice_max = 20;
    traffic_off();

    // one bank at a time
    traffic_hit_percent = 50;
    for (bank = 0; bank < 4; bank++) begin
      traffic_on(4'b0001 << bank);
      traffic_locations = 4096;
      traffic_hit_percent = 50;
      tick(200);
      response_ready_low = 1'b1;
      tick(150);
      response_ready_low = 1'b0;
      tick(100);
      command_ready_low = 1'b1;
      tick(150);
      command_ready_low = 1'b0;
      tick(100);
      response_ready_low = 1'b1;
      command_ready_low = 1'b1;
      tick(150);
      response_ready_low = 1'b0;
      command_ready_low = 1'b0;
      tick(100);
      traffic_off();
    end
    $display("backpressure: %0d snoops, %0d updates, %0d commands", snoops_accepted, updates_accepted, command_total);
  endtask

  task automatic final_checks();
    int k;
    wait_quiet();
    for (k = 0; k < DONE_SIZE; k++)
      if (done_valid[k] && !done_used[k]) fail($sformatf("command on line %h noticed without an owner response", done_addr[k]));
    for (k = 0; k < 256; k++)
      if (id_state[k] == 1 || id_state[k] == 2) fail($sformatf("snoop id %0d left unanswered", k));
    if (!fault_armed) begin
      htick(66);
      expect_counts(0, 0, 0, "no fault armed");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (random_state == 64'd0) random_state = 64'd1;
    if (test_name == "resets") watchdog_ns = 2000000.0;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $fatal(1, "watchdog");
      end
    join_none

    if (test_name == "workload") run_workload();
    else if (test_name == "latency") run_latency();
    else if (test_name == "races") run_races();
    else if (test_name == "fullsets") run_fullsets();
    else if (test_name == "ecc") run_ecc();
    else if (test_name == "resets") run_resets();
    else if (test_name == "phases") run_phases();
    else if (test_name == "inject_reset") run_inject_reset();
    else if (test_name == "ahb") run_ahb();
    else if (test_name == "backpressure") run_backpressure();
    else fail({"unknown test ", test_name});
    final_checks();
    $display("test %s: %0d snoops, %0d updates, %0d commands, %0d cycles", test_name, snoops_accepted, updates_accepted,
             command_total, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL %0d failures", errors);
      $fatal(1, "failures");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
