  localparam int WAIT_LIMIT = 2000;   // APB cycles

  initial begin
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  end

  // Transfers in request order, with PREADY sampled half a cycle ahead of the edge that completes each.
  // A transfer is abandoned when apb_rst_n falls, as the host's own APB reset would do.
  initial begin
    apb_request request;
    int waited;
    forever begin
      wait (apb_queue.size() > 0);
      request = apb_queue.pop_front();
      request.rdata = '0;
      request.error = 1'b0;
      request.abandoned = 1'b0;
      @(negedge apb_clk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request.write;
      apb_paddr <= request.addr;
      apb_pwdata <= request.wdata;
      request.setup_at = $realtime;
      @(negedge apb_clk);
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        if (!apb_rst_n) begin
          request.abandoned = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          request.rdata = apb_prdata;
          request.error = apb_pslverr;
          @(posedge apb_clk);
          break;
        end
        waited++;
        if (waited == WAIT_LIMIT) begin
          fail($sformatf("APB %s of 0x%03h: no PREADY in %0d cycles", request.write ? "write" : "read",
                         request.addr, waited));
          request.abandoned = 1'b1;
          break;
        end
        @(negedge apb_clk);
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      request.done = 1'b1;
    end
  end
