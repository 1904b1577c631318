`timescale 1ns/1ps

module ctg_tb_ahb_master
  import ctg_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic        hready,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // Outputs change this long after an hclk edge
  localparam realtime DRIVE_DELAY = 2.0;

  int errors = 0;
  int seed = 1;
  bit junk_idle = 1'b0;                  // IDLE cycles carry random address and data
  bit checks_on = 1'b0;                  // set once hresetn has acted
  logic [63:0] random_state = 64'd1;

  bus_cycle_t queue [$];
  int issued = 0;                        // cycles handed to the queue
  int retired = 0;                       // cycles whose data phase has ended
  logic [31:0] read_data [int];
  logic lock = 1'b0;                     // one sequence at a time owns the bus

  bus_cycle_t address_cycle;             // presented in the current cycle
  int address_id = -1;
  bus_cycle_t data_cycle;                // in its data phase in the current cycle
  int data_id = -1;
  logic data_taken = 1'b0;
  logic own_data_phase = 1'b0;           // data_taken, moved off the edge
  logic other_ready = 1'b1;

  function automatic logic [31:0] random32();
    random_state = random_step(random_state);
    return random_state[63:32];
  endfunction

  function automatic bus_cycle_t idle_cycle();
    bus_cycle_t c;
    c = '0;
    c.ready = 1'b1;
    if (junk_idle) begin
      c.sel = random32() % 2 == 0;
      c.addr = 12'(random32());
      c.write = random32() % 2 == 0;
      c.size = 3'(random32() % 3);
      c.prot = 4'(random32());
      c.wdata = random32();
    end
    return c;
  endfunction

  // BUS DRIVE
  assign hready = own_data_phase ? hreadyout : other_ready;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(seed, 11);
    address_cycle = idle_cycle();
    data_cycle = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hburst = HBURST_SINGLE;
    hprot = 4'd0;
    hmastlock = 1'b0;
    hwdata = '0;
    forever begin
      @(posedge hclk);

      // data phase ends here
      if (data_taken && !data_cycle.write) begin
        read_data[data_id] = hrdata;
        if ($isunknown(hrdata)) note_error($sformatf("hrdata is unknown on a read of 0x%03h", data_cycle.addr));
      end
      if (data_id >= 0) retired = data_id + 1;

      // address phase ends here
      data_cycle = address_cycle;
      data_id = address_id;
      data_taken = address_cycle.sel && address_cycle.ready && address_cycle.trans[1] && hresetn;

      #(DRIVE_DELAY);
      own_data_phase = data_taken;
      hwdata = data_cycle.write ? data_cycle.wdata : (junk_idle ? random32() : 32'd0);
      if (hresetn && queue.size() > 0) begin
        address_cycle = queue.pop_front();
        address_id = issued - queue.size() - 1;
        // hready is the block's own hreadyout during its data phase, so no
        // other slave can hold the bus then
        if (data_taken) address_cycle.ready = 1'b1;
      end else begin
        address_cycle = idle_cycle();
        address_id = -1;
      end
      hsel = address_cycle.sel;
      haddr = address_cycle.addr;
      htrans = address_cycle.trans;
      hwrite = address_cycle.write;
      hsize = address_cycle.size;
      hburst = address_cycle.burst;
      hprot = address_cycle.prot;
      hmastlock = address_cycle.lock;
      other_ready = address_cycle.ready;
    end
  end

  // SLAVE RESPONSE CHECKS
  always @(posedge hclk) begin
    if (!hresetn) checks_on <= 1'b1;
    if (checks_on) begin
      if (hreadyout !== 1'b1) note_error("hreadyout is not high");
      if (hresp !== 1'b0) note_error("hresp is not OKAY");
      if (!hresetn && hrdata !== 32'd0) note_error($sformatf("hrdata is 0x%08h while hresetn is low", hrdata));
    end
  end

  task automatic note_error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns bus: %s", $realtime, message);
  endtask

  // SEQUENCES
  task automatic acquire();
    wait (!lock);
    lock = 1'b1;
  endtask

  task automatic release_bus();
    lock = 1'b0;
  endtask

  task automatic push(input bus_cycle_t c, output int id);
    queue.push_back(c);
    id = issued;
    issued++;
  endtask

  task automatic wait_retired(input int id);
    wait (retired > id);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic bus_cycle_t word_cycle(input logic [11:0] addr, input logic write, input logic [31:0] wdata);
    bus_cycle_t c;
    c.sel = 1'b1;
    c.ready = 1'b1;
    c.trans = HTRANS_NONSEQ;
    c.addr = addr;
    c.write = write;
    c.size = HSIZE_WORD;
    c.burst = (random32() % 4 == 0) ? HBURST_INCR : HBURST_SINGLE;
    c.prot = 4'(random32());
    c.lock = random32() % 8 == 0;
    c.wdata = write ? wdata : random32();
    return c;
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    int id;
    push(word_cycle(addr, 1'b1, wdata), id);
    wait_retired(id);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    int id;
    push(word_cycle(addr, 1'b0, 32'd0), id);
    wait_retired(id);
    rdata = read_data[id];
    read_data.delete(id);
  endtask

  task automatic write_read(input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int write_id;
    int read_id;
    push(word_cycle(addr, 1'b1, wdata), write_id);
    push(word_cycle(addr, 1'b0, 32'd0), read_id);
    wait_retired(read_id);
    rdata = read_data[read_id];
    read_data.delete(read_id);
  endtask

  task automatic result(input int id, output logic [31:0] rdata);
    wait_retired(id);
    rdata = read_data.exists(id) ? read_data[id] : 32'hDEAD_BEEF;
    read_data.delete(id);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(addr, value);
    if (value !== expected) note_error($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

endmodule
