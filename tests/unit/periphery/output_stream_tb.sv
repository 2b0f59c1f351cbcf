`timescale 1ns/1ps
module output_stream_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic flush = 1'b0;
  logic end_dropped;
  logic [63:0] beat_data = '0;
  logic beat_last = 1'b0;
  logic beat_valid = 1'b0;
  logic beat_ready;
  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tready = 1'b0;

  int errors = 0;
  int valid_percent = 100;
  int ready_percent = 100;
  logic [64:0] expected[$];
  longint sent = 0;
  longint received = 0;
  logic held_valid = 1'b0;
  logic [64:0] held_beat;

  output_stream dut (.*);

  always #5 clk = !clk;

  // source with random data, valid and last
  always @(posedge clk) begin
    if (rst_n) begin
      if (beat_valid && beat_ready) begin
        expected.push_back({beat_last, beat_data});
        sent++;
      end
    end
  end

  always @(negedge clk) begin
    if (!beat_valid || beat_ready) begin
      beat_valid <= ($urandom_range(99) < valid_percent);
      beat_data <= {$urandom, $urandom} ^ 64'(sent);
      beat_last <= ($urandom_range(6) == 0);
    end
    out_tready <= ($urandom_range(99) < ready_percent);
  end

  // sink checks
  always @(posedge clk) begin
    if (!rst_n) begin
      if (out_tvalid) begin
        $display("FAIL out_tvalid high in reset");
        errors++;
      end
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(out_tvalid && {out_tlast, out_tdata} == held_beat)) begin
        $display("FAIL beat changed or dropped before it transferred");
        errors++;
      end
      if (out_tvalid && out_tready) begin
        if (expected.size() == 0) begin
          $display("FAIL beat out with none sent");
          errors++;
        end else begin
          if ({out_tlast, out_tdata} !== expected[0]) begin
            $display("FAIL beat %0d: %h, expected %h", received, {out_tlast, out_tdata}, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        received++;
      end
      held_valid <= out_tvalid && !out_tready;
      held_beat <= {out_tlast, out_tdata};
    end
  end

  task automatic phase(input int valid_pct, input int ready_pct, input int cycles);
    valid_percent = valid_pct;
    ready_percent = ready_pct;
    repeat (cycles) @(posedge clk);
  endtask

  longint start_count;

  initial begin
    #2;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;

    // full rate with the sink always ready
    phase(100, 100, 20);
    start_count = received;
    phase(100, 100, 1000);
    if (received - start_count != 1000) begin
      $display("FAIL full rate: %0d beats in 1000 cycles", received - start_count);
      errors++;
    end

    phase(50, 50, 5000);
    phase(90, 30, 5000);
    phase(30, 90, 5000);
    phase(100, 70, 5000);

    // reset in mid-stream drops every beat not yet transferred
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    expected.delete();
    @(negedge clk);
    rst_n = 1'b1;
    phase(80, 60, 5000);

    // drain
    phase(0, 100, 50);
    if (expected.size() != 0) begin
      $display("FAIL %0d beats never came out", expected.size());
      errors++;
    end
    $display("random back-pressure: %0d beats in, %0d out", sent, received);
    if (errors == 0) $display("PASS output_stream");
    else $fatal(1, "output_stream: %0d errors", errors);
    $finish;
  end

endmodule
