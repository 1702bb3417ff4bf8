  // AHB-LITE MASTER
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int AHB_TIMEOUT = 64;

  bit ahb_check = 1'b0;         // judge hreadyout and hresp outside transfers
  bit ahb_data_phase = 1'b0;

  // The bus tasks are static class methods, because Verilator copies a module
  // task into every caller and the bench would take many minutes to compile.
  // They post a request to the master process below and wait for its answer.
  class ahb;
    static bit          pending = 1'b0;
    static int          idle_cycles = 0;
    static bit          write_request = 1'b0;
    static logic [11:0] address = '0;
    static logic [31:0] write_data = '0;
    static logic [2:0]  size = 3'b010;
    static bit          now = 1'b0;
    static logic [31:0] read_data = '0;
    static bit          error = 1'b0;
    static bit          aborted = 1'b0;  // hresetn fell during the transfer
    static bit          late_data = 1'b0;  // write data settles in the second half of the data phase
    static int          waits = 0;

    static task fail(input string message);
      bench::fail(message);
    endtask

    // One non-pipelined transfer. With start_now the address phase starts in
    // the current cycle, which the caller has reached just after a rising edge.
    static task transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                         input logic [2:0] transfer_size, input bit start_now,
                         output logic [31:0] rdata, output bit response_error);
      write_request = write;
      address = addr;
      write_data = data;
      size = transfer_size;
      now = start_now;
      idle_cycles = 0;
      pending = 1'b1;
      wait (!pending);
      rdata = read_data;
      response_error = error;
    endtask

    static task idle(input int cycles);
      idle_cycles = cycles;
      pending = 1'b1;
      wait (!pending);
    endtask

    static task write_response(input logic [11:0] addr, input logic [31:0] data, output bit response_error);
      logic [31:0] unused;
      transfer(1'b1, addr, data, 3'b010, 1'b0, unused, response_error);
    endtask

    static task read_response(input logic [11:0] addr, output logic [31:0] data, output bit response_error);
      transfer(1'b0, addr, 32'h0, 3'b010, 1'b0, data, response_error);
    endtask

    static task write(input logic [11:0] addr, input logic [31:0] data);
      bit response_error;
      write_response(addr, data, response_error);
      if (response_error) fail($sformatf("AHB write %h = %h answered ERROR", addr, data));
    endtask

    static task read(input logic [11:0] addr, output logic [31:0] data);
      bit response_error;
      read_response(addr, data, response_error);
      if (response_error) fail($sformatf("AHB read %h answered ERROR", addr));
    endtask

    static task expect_value(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
      logic [31:0] data;
      read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("AHB read %h = %h, expected %h under mask %h", addr, data, value, mask));
    endtask

    static task write_error(input logic [11:0] addr, input logic [31:0] data, input int max_waits);
      bit response_error;
      write_response(addr, data, response_error);
      if (!response_error) fail($sformatf("AHB write %h = %h answered OKAY, expected ERROR", addr, data));
      if (waits > max_waits)
        fail($sformatf("AHB write %h: ERROR after %0d wait states, expected at most %0d", addr, waits, max_waits));
    endtask

    static task read_error(input logic [11:0] addr, input int max_waits);
      bit response_error;
      logic [31:0] data;
      read_response(addr, data, response_error);
      if (!response_error) fail($sformatf("AHB read %h answered OKAY, expected ERROR", addr));
      if (waits > max_waits)
        fail($sformatf("AHB read %h: ERROR after %0d wait states, expected at most %0d", addr, waits, max_waits));
    endtask

    static function bit core_access(input bit write, input logic [11:0] addr);
      if (addr >= REG_TABLE) return 1'b1;
      if (write) return addr == REG_CTRL || addr == REG_APPLY || addr == REG_MODE;
      return addr == REG_COUNTERS;
    endfunction

    // Poll a STATUS bit until it has the given value.
    static task wait_status(input int bit_index, input bit value, input int max_reads, input string what);
      logic [31:0] status;
      for (int reads = 1; ; reads++) begin
        read(REG_STATUS, status);
        if (status[bit_index] === value) break;
        if (reads >= max_reads) begin
          fail($sformatf("STATUS bit %0d stayed %b (%s), status %h", bit_index, !value, what, status));
          break;
        end
        idle(4);
      end
    endtask
  endclass

  initial begin : ahb_master
    bit ready;
    bit response;
    bit error_started;
    int waits;

    forever begin
      wait (ahb::pending);
      if (ahb::idle_cycles > 0) begin
        repeat (ahb::idle_cycles) @(posedge bus_clk);
        #(DRIVE);
        ahb::pending = 1'b0;
        continue;
      end

      if (!ahb::now) begin
        @(posedge bus_clk);
        #(DRIVE);
      end
      hsel = 1'b1;
      htrans = HTRANS_NONSEQ;
      haddr = ahb::address;
      hwrite = ahb::write_request;
      hsize = ahb::size;
      ahb::aborted = 1'b0;

      // the address phase is taken at an edge with hready high
      forever begin
        @(negedge bus_clk);
        ready = hreadyout;
        @(posedge bus_clk);
        #(DRIVE);
        if (ready === 1'b1) break;
      end
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwdata = ahb::write_request ? ahb::write_data : 32'h0;
      ahb_data_phase = 1'b1;

      // A late write shows the complement until just after the falling edge, so
      // only a capture at the rising edge that ends the data phase gets the word.
      if (ahb::write_request && ahb::late_data) hwdata = ~ahb::write_data;

      // OKAY ends with hreadyout high; ERROR takes a low and then a high cycle
      waits = 0;
      error_started = 1'b0;
      forever begin
        @(negedge bus_clk);
        ready = hreadyout;
        response = hresp;
        ahb::read_data = hrdata;
        if (ahb::write_request && hwdata !== ahb::write_data) begin
          #(DRIVE);
          hwdata = ahb::write_data;
        end
        if (!hresetn) ahb::aborted = 1'b1;
        if (error_started && !(ready && response) && !ahb::aborted)
          fail($sformatf("AHB %h: ERROR response not completed in its second cycle", ahb::address));
        if (!ready && response) error_started = 1'b1;
        if (!ready && !response) waits++;
        if (waits > AHB_TIMEOUT + 1 && !ahb::aborted)
          fail($sformatf("AHB %h: %0d wait states, more than the time-out", ahb::address, waits));
        @(posedge bus_clk);
        #(DRIVE);
        if (ready || ahb::aborted) break;
      end
      ahb::error = response;
      ahb::waits = waits;
      if (!response && waits != 0 && !ahb::aborted && !ahb::core_access(ahb::write_request, ahb::address))
        fail($sformatf("AHB %h: local access took %0d wait states", ahb::address, waits));
      ahb_data_phase = 1'b0;
      ahb::pending = 1'b0;
    end
  end

  // Outside a data phase the slave shows OKAY and ready. hreadyout is low in
  // hresetn and for a few cycles after it, while the register file leaves reset.
  int ahb_reset_edges = 0;
  int ahb_release_edges = 0;

  always @(posedge bus_clk) begin
    if (!hresetn) begin
      ahb_reset_edges++;
      ahb_release_edges = 0;
    end else begin
      ahb_reset_edges = 0;
      ahb_release_edges++;
    end
  end

  always @(negedge bus_clk) begin
    if (ahb_check && !hresetn && ahb_reset_edges > 0) begin
      if (hreadyout !== 1'b0 || hresp !== 1'b0)
        fail($sformatf("AHB in reset: hreadyout %b hresp %b", hreadyout, hresp));
    end else if (ahb_check && hresetn && ahb_release_edges <= 4) begin
      if (hresp !== 1'b0) fail("AHB leaving reset: hresp high");
    end else if (ahb_check && !ahb_data_phase && hresetn) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB idle: hreadyout %b hresp %b", hreadyout, hresp));
    end
  end
