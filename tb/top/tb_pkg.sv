package tb_pkg;
  timeunit 1ns;
  timeprecision 1fs;

  // phy controls
  int     phy_ppm[4];
  bit     phy_run[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit     phy_hold[4];
  bit     phy_tx_tolerant[4];
  bit     traffic_started;

  // phy progress
  int     phy_total[4];
  int     phy_sent[4];
  int     phy_current[4] = '{-1, -1, -1, -1};
  int     phy_position[4];
  int     phy_current_len[4];
  bit     phy_done[4];
  int     tx_frames[4];
  int     tx_disturbed[4];
  longint tx_last[4];

  int     errors;
  int     trace_file;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(input string message);
    $display("error: %s at %0.3f us", message, $realtime / 1000.0);
    errors++;
  endfunction

endpackage
