module sram_model_check;

  logic [1:0]  sram_clk = 2'b00;
  logic [18:0] sram_addr = '0;
  wire  [71:0] sram_dq;
  logic        sram_we_n = 1'b1;
  logic        sram_adv_n = 1'b0;
  logic        sram_ce_n = 1'b1;
  logic [71:0] drive = '0;
  logic        drive_on = 1'b0;

  assign sram_dq = drive_on ? drive : 'z;

  sram_nobl #(.WORDS(64)) memory (.*);

  int expected = 0;

  task automatic edge_pair(input logic skew = 1'b0);
    #4 sram_clk = skew ? 2'b01 : 2'b11;
    #4 sram_clk = 2'b00;
  endtask

  task automatic expect_flag(input string what);
    expected++;
    if (memory.errors != expected)
      $display("FAIL no flag for %s (%0d flags, %0d expected)", what, memory.errors, expected);
    else
      $display("flagged %s", what);
  endtask

  initial begin
    repeat (3) edge_pair();

    // a read followed at once by a write
    sram_ce_n = 1'b0;
    sram_we_n = 1'b1;
    edge_pair();
    sram_we_n = 1'b0;
    edge_pair();
    expect_flag("write right after a read");
    sram_ce_n = 1'b1;
    sram_we_n = 1'b1;
    repeat (3) edge_pair();

    // burst advance
    sram_adv_n = 1'b1;
    edge_pair();
    expect_flag("burst advance");
    sram_adv_n = 1'b0;
    edge_pair();

    // unknown chip enable
    sram_ce_n = 1'bx;
    edge_pair();
    expect_flag("unknown chip enable");
    sram_ce_n = 1'b1;
    edge_pair();

    // unknown address on a selected cycle
    sram_ce_n = 1'b0;
    sram_addr = 'x;
    edge_pair();
    expect_flag("unknown address");
    sram_addr = '0;
    sram_ce_n = 1'b1;
    repeat (3) edge_pair();

    // write with nothing driven in its data phase
    sram_ce_n = 1'b0;
    sram_we_n = 1'b0;
    edge_pair();
    sram_ce_n = 1'b1;
    sram_we_n = 1'b1;
    edge_pair();
    edge_pair();
    expect_flag("undriven write data");

    // clocks that differ
    edge_pair(1'b1);
    if (memory.errors > expected) begin
      expected = memory.errors;
      $display("flagged forwarded clocks that differ");
    end else
      $display("FAIL no flag for forwarded clocks that differ");

    if (memory.errors == expected && expected == 6) $display("PASS");
    $finish;
  end

endmodule
