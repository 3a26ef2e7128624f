// ---------------------------------------------------------------------------
// bist_window.sv : dump of the design over the first BIST run
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_window;

  // Edges from the accepting clk_core edge to the edge at which mbist_done
  // rises, as the bench counts them
  localparam int RUN_CYCLES = 10245;

  string dump_file;
  real   period_ns;
  real   start_ns;
  real   done_ns;
  real   cycles;

  initial begin
    if (!$value$plusargs("window_dump=%s", dump_file)) begin
      $display("WINDOW FAIL no +window_dump=FILE");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("WINDOW FAIL no +period_ns=PERIOD");
      $finish;
    end

    // Acceptance as the bench judges it
    @(posedge mcb_tb.mbist_running);
    start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, mcb_tb.dut);

    // The bench samples mbist_done a quarter period after the falling edge,
    // so the dump runs on to that sample, and the run's last edge is in it.
    @(posedge mcb_tb.dut.mbist_done);
    #(period_ns * 0.75);
    done_ns = $realtime;
    $dumpflush;

    cycles = (done_ns - start_ns) / period_ns;
    $display("WINDOW start_ns %0.3f done_ns %0.3f cycles %0.2f mbist_fail %b",
             start_ns, done_ns, cycles, mcb_tb.dut.mbist_fail);
    if (mcb_tb.error_count != 0)
      $display("WINDOW FAIL the bench counted %0d errors", mcb_tb.error_count);
    else if (cycles < RUN_CYCLES - 1 || cycles > RUN_CYCLES + 1)
      $display("WINDOW FAIL the run took %0.2f cycles, expected %0d", cycles, RUN_CYCLES);
    else if (mcb_tb.dut.mbist_fail !== 10'b0)
      $display("WINDOW FAIL mbist_fail is %b in a run without faults", mcb_tb.dut.mbist_fail);
    else
      $display("WINDOW PASS");
    $finish;
  end

endmodule
