module tb_dispatch_cross;
  import ips_pkg::*;

  parameter real CORE_HALF   = 4.0;
  parameter real VERIFY_HALF = 5.6;
  parameter int  COUNT       = 2000;

  logic core_clk = 0, verify_clk = 0;
  logic core_rst_n = 0, verify_rst_n = 0;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(VERIFY_HALF) verify_clk = ~verify_clk;

  logic        hit_wr_valid;
  hit_t        hit_wr;
  logic        hit_wr_ready;
  logic        desc_wr_valid;
  frame_desc_t desc_wr;
  logic        desc_wr_ready;
  logic        wr_busy;
  logic        hit_valid;
  hit_t        hit;
  logic        hit_ready;
  logic        desc_valid;
  frame_desc_t desc;
  logic        desc_ready;

  dispatch_cross #(.PORT(2'd2)) dut (.*);

  // hits are kept in one queue in their order, as queues inside structs alias in this simulator
  frame_desc_t sent [$];
  hit_t        sent_hits [$];
  hit_t        frame_hits [$];
  int errors = 0, frames_written = 0, frames_read = 0, hits_read = 0, stable_errors = 0;
  int hit_full_cycles = 0, desc_full_cycles = 0;
  // the reader stops for a while, with short frames to fill the descriptors, then with long ones
  bit stall = 0;
  bit short_frames = 0;

  // both queues must fill at times, so that their full flags are exercised
  always @(posedge core_clk) begin
    if (dut.hit_full) hit_full_cycles++;
    if (dut.desc_full) desc_full_cycles++;
  end

  function automatic frame_desc_t expect_of(frame_desc_t d);
    frame_desc_t e;
    e = '0;
    e.port = 2'd2; e.frame_no = d.frame_no; e.pfx_line = d.pfx_line; e.pfx_len = d.pfx_len;
    e.payload_len = d.payload_len; e.tuple = d.tuple; e.tcp = d.tcp; e.hit_count = d.hit_count;
    e.hit_overflow = d.hit_overflow;
    return e;
  endfunction

  // writer: a frame's hits, then its descriptor, each held until taken, as the matcher sends them;
  // the two datapaths are reset together, so the writer restarts on either reset
  int         hits_planned;
  bit         in_frame = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || !verify_rst_n) begin
      hit_wr_valid  <= 0;
      desc_wr_valid <= 0;
      in_frame      = 0;
    end else begin
      if (hit_wr_valid && hit_wr_ready) begin
        frame_hits.push_back(hit_wr);
        hit_wr_valid <= 0;
      end
      if (desc_wr_valid && desc_wr_ready) begin
        sent.push_back(expect_of(desc_wr));
        while (frame_hits.size() != 0) sent_hits.push_back(frame_hits.pop_front());
        frames_written++;
        desc_wr_valid <= 0;
        in_frame = 0;
      end
      if (!in_frame && frames_written < COUNT && !(hit_wr_valid && !hit_wr_ready) &&
          !(desc_wr_valid && !desc_wr_ready) && $urandom_range(3) == 0) begin
        in_frame = 1;
        frame_hits.delete();
        hits_planned = short_frames ? $urandom_range(1) : $urandom_range(4) == 0 ? 0 : $urandom_range(32, 1);
      end
      if (in_frame && (!hit_wr_valid || hit_wr_ready) && (!desc_wr_valid || desc_wr_ready) &&
          $urandom_range(2) != 0) begin
        if (frame_hits.size() < hits_planned) begin
          if (!(hit_wr_valid && !hit_wr_ready)) begin
            hit_wr       <= hit_t'($urandom);
            hit_wr_valid <= 1;
          end
        end else if (!(desc_wr_valid && desc_wr_ready) && !(hit_wr_valid && !hit_wr_ready)) begin
          frame_desc_t d;
          d = frame_desc_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
          d.hit_count = 6'(hits_planned);
          desc_wr       <= d;
          desc_wr_valid <= 1;
        end
      end
    end
  end

  // reader: takes a descriptor, then exactly its hits, as the dispatcher does
  int   hits_due = 0;
  frame_desc_t current;
  frame_desc_t shown;
  bit   shown_valid = 0;

  always @(posedge verify_clk) begin
    desc_ready <= 0;
    hit_ready  <= 0;
    if (verify_rst_n) begin
      if (desc_valid && desc_ready) begin
        if (sent.size() == 0) begin
          $display("FAIL order: descriptor with nothing sent"); errors++;
        end else begin
          current = sent.pop_front();
          if (desc !== current) begin
            $display("FAIL data: descriptor %h, expected %h", desc, current); errors++;
          end
          hits_due = current.hit_count;
        end
        frames_read++;
      end
      if (hit_valid && hit_ready) begin
        hit_t e;
        if (hits_due <= 0 || sent_hits.size() == 0) begin
          $display("FAIL order: hit beyond the count of its frame"); errors++;
        end else begin
          e = sent_hits.pop_front();
          if (hit !== e) begin
            $display("FAIL data: hit %h, expected %h", hit, e); errors++;
          end
        end
        hits_due--;
        hits_read++;
      end
      // the outputs must hold while they wait
      if (shown_valid && desc_valid && desc !== shown) stable_errors++;
      shown_valid = desc_valid && !(desc_ready);
      shown       = desc;
      desc_ready <= !stall && hits_due == 0 && !(desc_valid && desc_ready) && $urandom_range(3) == 0;
      hit_ready  <= !stall && hits_due > 0 && $urandom_range(2) != 0;
    end
  end

  // a stuck crossing must fail rather than run on
  initial begin
    #5ms;
    $display("FAIL timeout: %0d of %0d frames written, %0d read", frames_written, COUNT, frames_read);
    $finish;
  end

  task automatic settle_reset();
    #200;
    sent.delete();
    sent_hits.delete();
    hits_due = 0;
  endtask

  initial begin
    #100 core_rst_n = 1; verify_rst_n = 1;
    // a reset of either side in mid-traffic empties both sides
    #40000;
    @(posedge core_clk) core_rst_n = 0;
    settle_reset();
    @(posedge core_clk) core_rst_n = 1;
    #40000;
    @(posedge verify_clk) verify_rst_n = 0;
    settle_reset();
    @(posedge verify_clk) verify_rst_n = 1;
    #20000 short_frames = 1;
    stall = 1;
    #20000;
    if (!wr_busy) begin
      $display("FAIL busy: the write side is idle while the reader holds back"); errors++;
    end
    stall = 0;
    #5000 short_frames = 0;
    stall = 1;
    #20000 stall = 0;
    wait (frames_written >= COUNT);
    #20000;
    if (sent.size() != 0 || sent_hits.size() != 0) begin
      $display("FAIL lost: %0d frames never arrived", sent.size()); errors++;
    end
    if (stable_errors != 0) begin
      $display("FAIL stable: descriptor changed %0d times while waiting", stable_errors); errors++;
    end
    if (frames_read < COUNT / 2) begin
      $display("FAIL count: only %0d frames read", frames_read); errors++;
    end
    if (hit_full_cycles == 0 || desc_full_cycles == 0) begin
      $display("FAIL coverage: hits full for %0d cycles, descriptors for %0d", hit_full_cycles, desc_full_cycles);
      errors++;
    end
    if (wr_busy) begin
      $display("FAIL busy: the write side is busy with nothing left"); errors++;
    end
    if (errors == 0)
      $display("PASS tb_dispatch_cross %0d frames written, %0d read with %0d hits", frames_written, frames_read,
               hits_read);
    else
      $display("FAILED tb_dispatch_cross errors %0d", errors);
    $finish;
  end
endmodule
