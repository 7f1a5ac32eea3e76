package mlse_ahb_master_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import mlse_tb_pkg::*;

  class mlse_ahb_master;

    virtual mlse_tb_if bus;

    ahb_request_t pending[$];
    ahb_result_t  results[$];
    bit           busy = 0;
    bit           idle_noise = 0;  // random hsel, address and direction on idle cycles
    int           wait_limit = 600;

    function new(virtual mlse_tb_if bus);
      this.bus = bus;
    endfunction

    // BUS DRIVE
    function void drive_idle();
      bus.htrans = HTRANS_IDLE;
      bus.hsize = HSIZE_WORD;
      if (idle_noise) begin
        bus.hsel = random_chance(50);
        bus.haddr = 12'(random_next());
        bus.hwrite = random_chance(50);
      end else begin
        bus.hsel = 0;
        bus.haddr = '0;
        bus.hwrite = 0;
      end
    endfunction

    function void drive_address(ahb_request_t request);
      bus.hsel = !request.other;
      bus.haddr = request.addr;
      bus.htrans = request.trans;
      bus.hwrite = request.write;
      bus.hsize = request.size;
    endfunction

    function void start();
      bus.hwdata = '0;
      bus.other_phase = 0;
      bus.other_ready = 1;
      drive_idle();
    endfunction

    // PIPELINED TRANSFERS
    // Runs the pending list back to back: the address phase of a transfer
    // overlaps the data phase of the one before. An hresetn seen at an
    // edge ends the list, and the transfers not done are marked aborted.
    task execute();
      int count;
      int address_index;
      int data_index;
      int waits;
      int other_count;
      bit last_ready;
      bit last_resp;
      ahb_result_t result;
      logic [31:0] abort_wdata;

      while (busy)
        @(posedge bus.hclk);
      busy = 1;
      count = pending.size();
      address_index = 0;
      data_index = -1;
      waits = 0;
      other_count = 0;
      last_ready = 1;
      last_resp = 0;
      results.delete();
      abort_wdata = bus.hwdata;

      @(negedge bus.hclk);
      if (count > 0)
        drive_address(pending[0]);

      forever begin
        @(posedge bus.hclk);
        if (!bus.hresetn) begin
          // The slave may still take this edge's address phase before its
          // own reset synchronizer acts, so the write data stays on the bus.
          if (data_index >= 0 && pending[data_index].write)
            abort_wdata = pending[data_index].wdata;
          else if (address_index < count && pending[address_index].write)
            abort_wdata = pending[address_index].wdata;
          while (results.size() < count) begin
            result = '0;
            result.resp = 2'(RESP_ABORTED);
            results.push_back(result);
          end
          break;
        end

        // An ERROR response takes exactly two cycles
        if (data_index >= 0 && !pending[data_index].other && !last_ready && last_resp && !(bus.hreadyout && bus.hresp))
          fail($sformatf("AHB ERROR response to 0x%03h is not two cycles (ready %0b resp %0b in the second)",
                         pending[data_index].addr, bus.hreadyout, bus.hresp));

        if (bus.other_phase ? bus.other_ready : bus.hreadyout) begin
          if (data_index >= 0) begin
            result = '0;
            result.waits = 16'(waits);
            if (!pending[data_index].other) begin
              result.resp = bus.hresp ? 2'(RESP_ERROR) : 2'(RESP_OKAY);
              result.rdata = bus.hrdata;
              if (bus.hresp && !(last_resp && !last_ready))
                fail($sformatf("AHB ERROR response to 0x%03h without its first cycle", pending[data_index].addr));
            end
            results.push_back(result);
          end
          data_index = -1;
          waits = 0;
          last_ready = 1;
          last_resp = 0;
          if (address_index < count) begin
            data_index = address_index;
            address_index++;
            other_count = pending[data_index].other_waits;
          end
          if (data_index < 0)
            break;
        end else begin
          waits++;
          if (data_index >= 0 && !pending[data_index].other) begin
            last_ready = bus.hreadyout;
            last_resp = bus.hresp;
          end
          if (waits > wait_limit) begin
            fail($sformatf("AHB transfer to 0x%03h not answered in %0d hclk cycles", pending[data_index].addr, waits));
            while (results.size() < count) begin
              result = '0;
              result.resp = 2'(RESP_ABORTED);
              results.push_back(result);
            end
            break;
          end
        end

        @(negedge bus.hclk);
        if (address_index < count)
          drive_address(pending[address_index]);
        else
          drive_idle();
        if (data_index >= 0 && pending[data_index].write)
          bus.hwdata = pending[data_index].wdata;
        else
          bus.hwdata = random_next();
        bus.other_phase = data_index >= 0 && pending[data_index].other;
        bus.other_ready = other_count == 0;
        if (bus.other_phase && other_count > 0)
          other_count--;
      end

      @(negedge bus.hclk);
      drive_idle();
      if (!bus.hresetn)
        bus.hwdata = abort_wdata;
      bus.other_phase = 0;
      bus.other_ready = 1;
      busy = 0;
    endtask

    // SINGLE TRANSFERS
    function ahb_request_t request(logic [11:0] addr, logic write, logic [31:0] wdata, logic [2:0] size = HSIZE_WORD);
      ahb_request_t value;
      value = '0;
      value.trans = HTRANS_NONSEQ;
      value.addr = addr;
      value.write = write;
      value.size = size;
      value.wdata = wdata;
      return value;
    endfunction

    task transfer(ahb_request_t value, output ahb_result_t result);
      pending.delete();
      pending.push_back(value);
      execute();
      result = results[0];
    endtask

    task write(logic [11:0] addr, logic [31:0] data, output int resp);
      ahb_result_t result;
      transfer(request(addr, 1, data), result);
      resp = int'(result.resp);
    endtask

    task read(logic [11:0] addr, output logic [31:0] data, output int resp);
      ahb_result_t result;
      transfer(request(addr, 0, '0), result);
      data = result.rdata;
      resp = int'(result.resp);
    endtask

  endclass

endpackage
