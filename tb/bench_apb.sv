module bench_apb (
  input  logic pclk,
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic apb_pready,
  input  logic apb_pslverr
);

  import bench_pkg::*;

  int core_waits;
  logic [31:0] read_data;
  bit read_error;
  int read_waits;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    core_waits = -1;
    read_data = 32'd0;
    read_error = 0;
    read_waits = 0;
  end

  function automatic bit core_side(logic [11:0] address);
    return address >= REG_CTRL && address <= REG_LAST;
  endfunction

  // with now set the setup phase is driven at once instead of at the next falling edge, loose
  // exempts the access from the fixed wait of core-side accesses, and chained leaves apb_psel
  // high at the end for an access with now set that follows with no idle cycle
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit now = 0, input bit loose = 0, input bit chained = 0);
    if (!now) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    read_waits = 0;
    while (apb_pready !== 1'b1) begin
      read_waits++;
      if (read_waits > 4 * APB_MAX_WAIT) begin
        fail($sformatf("APB %0s at %h never completes", write ? "write" : "read", address));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr === 1'b1;
    @(negedge pclk);
    if (!chained) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
    if (read_waits > APB_MAX_WAIT) begin
      fail($sformatf("APB access at %h waited %0d cycles", address, read_waits));
    end
    if (core_side(address) && !read_error && !loose) begin
      if (core_waits < 0) begin
        core_waits = read_waits;
      end else if (core_waits != read_waits) begin
        fail($sformatf("core-side access at %h waited %0d cycles, earlier ones %0d", address,
                       read_waits, core_waits));
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(0, address, 32'd0);
    data = read_data;
    if (read_error) begin
      fail($sformatf("APB read at %h ends with pslverr", address));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    access(1, address, data);
    if (read_error) begin
      fail($sformatf("APB write at %h ends with pslverr", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                     value, mask));
    end
  endtask

  // during core reset a core-side access completes in its first access cycle with pslverr
  task automatic expect_refused(input bit is_write, input logic [11:0] address);
    access(is_write, address, 32'h0000_001F);
    if (!read_error || read_waits != 0) begin
      fail($sformatf("APB %0s at %h during core reset: pslverr %0d after %0d wait cycles",
                     is_write ? "write" : "read", address, read_error, read_waits));
    end
    if (!is_write && read_data !== 32'd0) begin
      fail($sformatf("APB read at %h during core reset returns %h", address, read_data));
    end
  endtask

endmodule
