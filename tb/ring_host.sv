// Settings ring host: plays the case's ring script and checks every flit
`timescale 1ns/10fs

module ring_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam int NODE = 5;
  localparam int RESET_LATENCY = 6;
  localparam int LOG = 256;

  int errors = 0;
  int unsigned rng = 32'h0bad_cafe;
  bit random_gaps = 0;

  // Register model
  int unsigned shadow [256];

  // Ring script
  logic [31:0] script [$];

  // Flit log and the cycle-by-cycle forwarding check
  longint      edge_count = 0;
  logic        log_valid [LOG];
  logic [15:0] log_data [LOG];
  bit          checking = 0;
  bit          expect_data = 0;
  bit          data_is_response = 0;
  logic        last_in_valid = 0;
  logic [15:0] last_in_data = 0;
  int          reset_cycles = 0;

  initial begin
    in_valid = 0;
    in_data = 0;
    for (int i = 0; i < LOG; i++) begin
      log_valid[i] = 0;
      log_data[i] = 0;
    end
    for (int a = 0; a < 256; a++)
      shadow[a] = reset_value(a);
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL ring %0.3f ns: %s", $realtime, message);
  endtask

  function automatic int unsigned random_next();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit listed(int address);
    return address <= 2 || (address >= 'h10 && address <= 'h25) || (address >= 'h30 && address <= 'h33);
  endfunction

  function automatic bit writable(int address);
    return address == 1 || (address >= 'h10 && address <= 'h25) || (address >= 'h30 && address <= 'h33);
  endfunction

  function automatic int unsigned reset_value(int address);
    case (address)
      'h00: return 'h5346;
      'h20: return 240;
      'h21: return 135;
      'h22: return 64;
      'h23: return 192;
      'h24: return 'h1401;
      'h30: return 480;
      'h31: return 550;
      'h32: return 1080;
      'h33: return 1125;
      default: return 0;
    endcase
  endfunction

  function automatic int unsigned field_mask(int address);
    case (address)
      'h01: return 'h0001;
      'h22, 'h23: return 'h00FF;
      'h24: return 'h3F0F;
      'h25: return 'h0001;
      default: return 'hFFFF;
    endcase
  endfunction

  task automatic reset_model();
    for (int a = 0; a < 256; a++)
      shadow[a] = reset_value(a);
  endtask

  // Check and log every flit at the edge where the splitter samples the ring
  always @(posedge clk) begin
    edge_count++;
    log_valid[edge_count % LOG] = out_valid;
    log_data[edge_count % LOG] = out_data;
    if (!rst_n) begin
      reset_cycles++;
      checking = 0;
      if (reset_cycles > RESET_LATENCY && out_valid !== 0)
        fail("ring_out_valid high while the ring domain is in reset");
    end else begin
      reset_cycles = 0;
      if (checking) begin
        if (out_valid !== last_in_valid)
          fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", out_valid, last_in_valid));
        else if (last_in_valid) begin
          if (!expect_data) begin
            logic [15:0] header;
            logic [15:0] wanted;
            header = last_in_data;
            data_is_response = (header[15:14] == 1 || header[15:14] == 2) && header[13:8] == NODE;
            wanted = data_is_response ? {2'b11, header[13:0]} : header;
            if (out_data !== wanted)
              fail($sformatf("header 0x%04x came out as 0x%04x, expected 0x%04x", header, out_data, wanted));
            expect_data = 1;
          end else begin
            if (!data_is_response && out_data !== last_in_data)
              fail($sformatf("data flit 0x%04x of a passing message came out as 0x%04x", last_in_data, out_data));
            expect_data = 0;
          end
        end
      end
    end
    last_in_valid = in_valid;
    last_in_data = in_data;
  end

  // Drive one flit for the next rising edge, and give that edge's number
  task automatic drive(logic valid, logic [15:0] data, output longint at_edge);
    @(negedge clk);
    in_valid = valid;
    in_data = valid ? data : 16'h0000;
    at_edge = edge_count + 1;
  endtask

  task automatic idle(int cycles);
    longint unused;
    repeat (cycles)
      drive(0, 0, unused);
  endtask

  // Start the forwarding check on an idle line
  task automatic resync();
    idle(2);
    expect_data = 0;
    checking = 1;
  endtask

  // One message, and the two flits that leave in its slots
  task automatic message(logic [15:0] header, logic [15:0] data,
                         output bit reply_seen, output logic [15:0] reply_header, output logic [15:0] reply_data);
    longint header_edge;
    longint data_edge;
    longint unused;
    int gap;
    gap = random_gaps && random_next() % 4 == 0 ? 1 + random_next() % 2 : 0;
    drive(1, header, header_edge);
    repeat (gap)
      drive(0, 0, unused);
    drive(1, data, data_edge);
    drive(0, 0, unused);
    @(negedge clk);
    reply_seen = log_valid[(header_edge + 1) % LOG] === 1 && log_valid[(data_edge + 1) % LOG] === 1;
    reply_header = log_data[(header_edge + 1) % LOG];
    reply_data = log_data[(data_edge + 1) % LOG];
  endtask

  task automatic access(int operation, int address, logic [15:0] data, output logic [15:0] reply);
    logic [15:0] header;
    logic [15:0] reply_header;
    bit seen;
    header = {operation[1:0], NODE[5:0], address[7:0]};
    message(header, data, seen, reply_header, reply);
    if (!seen) begin
      fail($sformatf("no response in the slots of an access (operation %0d) to register 0x%02x", operation, address));
      reply = 16'hxxxx;
    end else if (reply_header !== {2'b11, NODE[5:0], address[7:0]}) begin
      fail($sformatf("response header 0x%04x to 0x%04x, expected 0x%04x", reply_header, header, {2'b11, NODE[5:0], address[7:0]}));
    end
  endtask

  // Write a register, expecting it taken (1), refused (0) or either (-1)
  task automatic write_register(int address, int unsigned value, int expected_taken, output bit taken);
    logic [15:0] reply;
    access(1, address, value[15:0], reply);
    taken = reply === 16'h0001;
    if (reply !== 16'h0001 && reply !== 16'h0000)
      fail($sformatf("write of 0x%04x to register 0x%02x answered 0x%04x, expected 0 or 1", value, address, reply));
    else if (expected_taken >= 0 && taken != expected_taken && taken)
      fail($sformatf("write of 0x%04x to register 0x%02x was taken, expected refused", value, address));
    else if (expected_taken >= 0 && taken != expected_taken)
      fail($sformatf("write of 0x%04x to register 0x%02x was refused, expected taken", value, address));
    if (taken && address != 1)
      shadow[address] = value & field_mask(address);
  endtask

  task automatic read_register(int address, output int unsigned value);
    logic [15:0] reply;
    access(2, address, 0, reply);
    value = reply;
  endtask

  // Read a register and compare it with the model (COMMIT and STATUS are not compared)
  task automatic read_check(int address, output int unsigned value);
    int unsigned wanted;
    read_register(address, value);
    if (address == 1 || address == 2)
      return;
    wanted = listed(address) ? shadow[address] : 0;
    if (value !== wanted)
      fail($sformatf("register 0x%02x reads 0x%04x, expected 0x%04x", address, value, wanted));
  endtask

  task automatic check_all_registers();
    int unsigned value;
    int unlisted [6] = '{'h03, 'h0F, 'h26, 'h2F, 'h34, 'hFF};
    read_check('h00, value);
    for (int a = 'h10; a <= 'h25; a++)
      read_check(a, value);
    for (int a = 'h30; a <= 'h33; a++)
      read_check(a, value);
    foreach (unlisted[i])
      read_check(unlisted[i], value);
  endtask

  // Messages for other nodes, responses and reserved operations pass unchanged
  task automatic check_passthrough();
    logic [15:0] headers [8] = '{16'h4300, 16'h8A22, 16'hFF10, 16'hC510, 16'h0520, 16'h4401, 16'h8620, 16'h3F33};
    bit seen;
    logic [15:0] reply_header;
    logic [15:0] reply_data;
    logic [15:0] data;
    int unsigned value;
    foreach (headers[i]) begin
      data = random_next();
      message(headers[i], data, seen, reply_header, reply_data);
      if (!seen)
        fail($sformatf("message 0x%04x 0x%04x for another node did not pass whole", headers[i], data));
      else if (reply_header !== headers[i] || reply_data !== data)
        fail($sformatf("message 0x%04x 0x%04x for another node came out as 0x%04x 0x%04x",
                       headers[i], data, reply_header, reply_data));
    end
    read_check('h22, value);
    read_check('h20, value);
  endtask

  // An access in the first cycle after a ring reset is either answered or dropped whole
  task automatic first_access(output bit answered);
    longint header_edge;
    longint data_edge;
    longint extra_edge;
    longint unused;
    logic [15:0] seen [$];
    longint seen_edge [$];
    drive(1, 16'h8500, header_edge);
    drive(1, 16'h0000, data_edge);
    repeat (20)
      drive(0, 0, unused);
    for (longint e = header_edge + 1; e <= data_edge + 20; e++)
      if (log_valid[e % LOG] === 1) begin
        seen.push_back(log_data[e % LOG]);
        seen_edge.push_back(e);
      end
    answered = 0;
    if (seen.size() == 0) begin
      $display("ring: the read in the first cycle after the ring reset was dropped");
    end else if (seen.size() == 2 && seen_edge[0] == header_edge + 1 && seen_edge[1] == data_edge + 1
                 && seen[0] === 16'hC500 && seen[1] === 16'h5346) begin
      answered = 1;
      $display("ring: the read in the first cycle after the ring reset was answered");
    end else if (seen.size() == 1 && seen_edge[0] == data_edge + 1 && seen[0] === 16'h0000) begin
      // The header fell in the reset and the data flit passed as a reserved header, so send that header a data flit
      $display("ring: the header in the first cycle after the ring reset was dropped and its data flit passed as a header");
      drive(1, 16'h0000, extra_edge);
      repeat (4)
        drive(0, 0, unused);
      if (log_valid[(extra_edge + 1) % LOG] !== 1 || log_data[(extra_edge + 1) % LOG] !== 0)
        fail("the data flit of a reserved message did not pass");
    end else begin
      foreach (seen[i])
        $display("ring: flit 0x%04x at edge %0d (header sent at %0d)", seen[i], seen_edge[i], header_edge);
      fail("the read in the first cycle after the ring reset gave neither a response nor nothing");
    end
  endtask

  task automatic load_script(string path);
    int fd;
    string line;
    logic [31:0] word;
    script.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"missing case file ", path});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 1 && line.substr(0, 1) != "//" && $sscanf(line, "%h", word) == 1)
        script.push_back(word);
    end
    $fclose(fd);
    if (script.size() == 0 || script[script.size() - 1] !== 32'h0300_0000)
      fail({path, " does not end with 03000000"});
  endtask

endmodule
