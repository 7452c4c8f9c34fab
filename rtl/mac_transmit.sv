module mac_transmit
  import crc32_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        tx_valid,
  input  logic [7:0]  tx_data,
  input  logic        tx_last,
  input  logic        tx_short_gap,
  output logic        tx_ready,

  // byte and control for the output ddr cells
  output logic [7:0]  out_byte,
  output logic        out_en,
  output logic        out_er,

  output logic [31:0] tx_frames,
  output logic [31:0] tx_bytes
);

  typedef enum logic [2:0] {TX_IDLE, TX_PREAMBLE, TX_DATA, TX_PAD, TX_FCS, TX_GAP} tx_state_e;

  tx_state_e   tx_state;
  logic [3:0]  tx_step;
  logic [10:0] tx_count;
  logic [31:0] tx_crc;
  logic        take;

  assign tx_ready = tx_state == TX_DATA;
  assign take     = tx_ready && tx_valid;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      tx_state  <= TX_IDLE;
      tx_step   <= '0;
      tx_count  <= '0;
      tx_crc    <= CRC_INIT;
      out_byte  <= '0;
      out_en    <= 1'b0;
      out_er    <= 1'b0;
      tx_frames <= '0;
      tx_bytes  <= '0;
    end else begin
      out_er <= 1'b0;
      case (tx_state)
        TX_IDLE: begin
          out_en <= 1'b0;
          if (tx_valid) begin
            tx_state <= TX_PREAMBLE;
            tx_step  <= '0;
          end
        end

        TX_PREAMBLE: begin
          out_en   <= 1'b1;
          out_byte <= tx_step == 4'd7 ? 8'hD5 : 8'h55;
          tx_step  <= tx_step + 1'b1;
          tx_count <= '0;
          tx_crc   <= CRC_INIT;
          if (tx_step == 4'd7) tx_state <= TX_DATA;
        end

        // an empty cycle inside a frame goes out as a transmit error
        TX_DATA:
          if (take) begin
            out_byte <= tx_data;
            tx_crc   <= crc32_byte(tx_crc, tx_data);
            tx_count <= tx_count + 1'b1;
            if (tx_last) begin
              tx_state  <= tx_count < 11'd59 ? TX_PAD : TX_FCS;
              tx_step   <= '0;
              tx_frames <= tx_frames + 1'b1;
              tx_bytes  <= tx_bytes + 32'(tx_count) + 1'b1;
            end
          end else begin
            out_byte <= '0;
            out_er   <= 1'b1;
          end

        TX_PAD: begin
          out_byte <= '0;
          tx_crc   <= crc32_byte(tx_crc, 8'h00);
          tx_count <= tx_count + 1'b1;
          if (tx_count == 11'd59) tx_state <= TX_FCS;
        end

        TX_FCS: begin
          out_byte <= ~tx_crc[8*tx_step[1:0] +: 8];
          tx_step  <= tx_step + 1'b1;
          if (tx_step == 4'd3) begin
            tx_state <= TX_GAP;
            tx_step  <= tx_short_gap ? 4'd2 : 4'd1;
          end
        end

        // the idle and first preamble cycles complete the gap
        TX_GAP: begin
          out_en  <= 1'b0;
          tx_step <= tx_step + 1'b1;
          if (tx_step == 4'd11) tx_state <= TX_IDLE;
        end

        default: tx_state <= TX_IDLE;
      endcase
    end

endmodule
