module vlsu_ahb_master
  import vlsu_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [7:0]  ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit sel;
    bit [7:0] addr;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [31:0] wdata;
    int other_wait;
  } transfer_t;

  transfer_t items [$];
  bit active;
  bit completed;
  int address_index;
  int data_index;
  int wait_left;
  int run_epoch;
  bit [31:0] results [$];
  vlsu_rng rng;
  int seed;
  int reset_epoch;

  // another slave's data phase, with its wait states
  logic other_phase;
  logic other_busy;

  // with idle_ready set, the bus drives hready high while no data phase is pending, as a default slave does,
  // so an address phase can end while the unit still holds ahb_hreadyout low after a reset
  bit idle_ready;
  logic own_phase;
  int own_waits;

  assign ahb_hready = other_phase ? !other_busy : (idle_ready && !own_phase) ? 1'b1 : ahb_hreadyout;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed * 64 + 17);
    reset_epoch = 0;
    active = 0;
    other_phase = 1'b0;
    other_busy = 1'b0;
    idle_ready = 0;
    own_phase = 1'b0;
    own_waits = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // An AHB-Lite master drives IDLE as soon as hresetn falls.
  always @(negedge hresetn) begin
    reset_epoch++;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
  end

  function void drive_address(int index);
    if (index < items.size()) begin
      ahb_hsel <= items[index].sel;
      ahb_haddr <= items[index].addr;
      ahb_htrans <= items[index].trans;
      ahb_hwrite <= items[index].write;
      ahb_hsize <= items[index].size;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_haddr <= rng.next();
      ahb_htrans <= 2'd0;
      ahb_hwrite <= rng.next();
      ahb_hsize <= 3'd2;
    end
  endfunction

  // queued transfers, pipelined as far as the bus allows, and abandoned at a reset

  function void start();
    results.delete();
    completed = 0;
    own_waits = 0;
    address_index = 0;
    data_index = -1;
    wait_left = 0;
    run_epoch = reset_epoch;
    drive_address(0);
    active = 1;
  endfunction

  function void stop();
    active = 0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    other_phase <= 1'b0;
    other_busy <= 1'b0;
    own_phase <= 1'b0;
  endfunction

  always @(posedge hclk) begin
    bit data_is_read;
    if (active && reset_epoch != run_epoch) begin
      stop();
    end else if (active) begin
      if (ahb_hready === 1'b1) begin
        if (data_index >= 0) begin
          data_is_read = items[data_index].sel && items[data_index].trans[1] && !items[data_index].write;
          if (items[data_index].sel && ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b for the transfer to %h", ahb_hresp, items[data_index].addr));
          results.push_back(data_is_read ? ahb_hrdata : 32'd0);
        end
        data_index = (address_index < items.size()) ? address_index : -1;
        if (address_index <= items.size()) address_index++;
        wait_left = (data_index >= 0 && !items[data_index].sel) ? items[data_index].other_wait : 0;
      end else begin
        if (own_phase) own_waits++;
        if (wait_left > 0) wait_left--;
      end
      if (data_index < 0 && address_index > items.size()) begin
        completed = 1;
        stop();
      end else begin
        drive_address(address_index);
        if (data_index >= 0 && items[data_index].write) ahb_hwdata <= items[data_index].wdata;
        else ahb_hwdata <= rng.next();
        other_phase <= data_index >= 0 && !items[data_index].sel;
        other_busy <= data_index >= 0 && !items[data_index].sel && wait_left > 0;
        own_phase <= data_index >= 0 && items[data_index].sel;
      end
    end
  end

  task automatic run(output bit done);
    int waited;
    @(negedge hclk);
    start();
    waited = 0;
    while (active) begin
      @(negedge hclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("AHB transfers to %h stalled for 200 hclk cycles", items[0].addr));
        stop();
      end
    end
    done = completed;
  endtask

  function void add(bit write, bit [7:0] addr, bit [31:0] data, bit [2:0] size = 3'd2, bit [1:0] trans = 2'd2, bit sel = 1'b1, int other_wait = 0);
    transfer_t item;
    bit [31:0] lanes;
    item.sel = sel;
    item.addr = addr;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.other_wait = other_wait;
    // the byte lanes that a narrow write leaves out carry noise
    lanes = rng.next();
    case (size)
      3'd0: lanes[addr[1:0]*8 +: 8] = data[7:0];
      3'd1: lanes[addr[1]*16 +: 16] = data[15:0];
      default: lanes = data;
    endcase
    item.wdata = lanes;
    items.push_back(item);
  endfunction

  task automatic write(bit [7:0] addr, bit [31:0] data, bit [2:0] size = 3'd2, output bit done);
    items.delete();
    add(1'b1, addr, data, size);
    run(done);
  endtask

  task automatic read(bit [7:0] addr, output bit [31:0] data, output bit done);
    items.delete();
    add(1'b0, addr, 32'd0);
    run(done);
    data = done ? results[0] : 32'd0;
  endtask

endmodule
