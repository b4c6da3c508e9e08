// Header rewrite

module nat_rewrite (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_verdict,
  input  logic [8:0]   in_conn,
  input  logic         in_tcp,
  input  logic         in_udp,
  input  logic         in_tunnel,
  input  logic [31:0]  in_src,
  input  logic [31:0]  in_dst,
  input  logic [15:0]  in_sport,
  input  logic [15:0]  in_dport,
  input  logic [31:0]  in_seq,
  input  logic [31:0]  in_ack,

  input  logic [191:0] tuple_beat,
  input  logic [63:0]  seq_ack_beat,
  input  logic [31:0]  ip_checksums,
  input  logic [15:0]  l4_checksum,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beat_data,

  output logic         out_valid,
  output logic         out_first,
  output logic [255:0] out_data,
  output logic [1:0]   out_verdict,
  output logic [8:0]   out_conn
);

  localparam logic [1:0] VERDICT_FORWARD = 2'd0;

  // Sum the changed words (cycle 10)
  logic [31:0]      old_src;
  logic [31:0]      old_dst;
  logic [15:0]      old_sport;
  logic [15:0]      old_dport;
  logic [7:0][15:0] address_words;
  logic [3:0][15:0] port_words;
  logic [7:0][15:0] sequence_words;
  logic [18:0]      address_sum;
  logic [17:0]      port_sum;
  logic [18:0]      sequence_sum;
  logic [18:0]      address_sum_q;
  logic [17:0]      port_sum_q;
  logic [18:0]      sequence_sum_q;
  logic             valid_q;

  assign old_src   = in_tunnel ? tuple_beat[95:64] : tuple_beat[31:0];
  assign old_dst   = in_tunnel ? tuple_beat[127:96] : tuple_beat[63:32];
  assign old_sport = in_tunnel ? tuple_beat[175:160] : tuple_beat[143:128];
  assign old_dport = in_tunnel ? tuple_beat[191:176] : tuple_beat[159:144];

  // Every old word enters complemented
  assign address_words  = {~old_src, ~old_dst, in_src, in_dst};
  assign port_words     = {~old_sport, ~old_dport, in_sport, in_dport};
  assign sequence_words = {~seq_ack_beat, in_seq, in_ack};

  always_comb begin
    address_sum  = '0;
    sequence_sum = '0;
    for (int i = 0; i < 8; i++) begin
      address_sum  = address_sum + 19'(address_words[i]);
      sequence_sum = sequence_sum + 19'(sequence_words[i]);
    end
    port_sum = '0;
    for (int i = 0; i < 4; i++) begin
      port_sum = port_sum + 18'(port_words[i]);
    end
  end

  always_ff @(posedge clk) begin
    address_sum_q  <= address_sum;
    port_sum_q     <= port_sum;
    sequence_sum_q <= sequence_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // Add the old checksums (cycle 11)
  logic [15:0] ip_old;
  logic [15:0] ip_old_inverted;
  logic [15:0] l4_old_inverted;
  logic [19:0] ip_total;
  logic [20:0] l4_total;

  assign ip_old          = in_tunnel ? ip_checksums[31:16] : ip_checksums[15:0];
  assign ip_old_inverted = ~ip_old;
  assign l4_old_inverted = ~l4_checksum;

  assign ip_total = 20'(ip_old_inverted) + 20'(address_sum_q);
  assign l4_total = 21'(l4_old_inverted) + 21'(address_sum_q) + 21'(port_sum_q)
                  + (in_tcp ? 21'(sequence_sum_q) : 21'd0);

  // Hold the packet for both output beats
  logic [1:0]  hold_verdict;
  logic [8:0]  hold_conn;
  logic        hold_forward;
  logic        hold_tunnel;
  logic        hold_ports;
  logic        hold_tcp;
  logic        hold_udp;
  logic        hold_l4;
  logic [31:0] hold_src;
  logic [31:0] hold_dst;
  logic [15:0] hold_sport;
  logic [15:0] hold_dport;
  logic [31:0] hold_seq;
  logic [31:0] hold_ack;
  logic [19:0] hold_ip_total;
  logic [20:0] hold_l4_total;

  always_ff @(posedge clk) begin
    if (valid_q) begin
      hold_verdict  <= in_verdict;
      hold_conn     <= in_conn;
      hold_forward  <= in_verdict == VERDICT_FORWARD;
      hold_tunnel   <= in_tunnel;
      hold_ports    <= in_tcp | in_udp;
      hold_tcp      <= in_tcp;
      hold_udp      <= in_udp;
      hold_l4       <= in_tcp | (in_udp & (l4_checksum != 16'd0));
      hold_src      <= in_src;
      hold_dst      <= in_dst;
      hold_sport    <= in_sport;
      hold_dport    <= in_dport;
      hold_seq      <= in_seq;
      hold_ack      <= in_ack;
      hold_ip_total <= ip_total;
      hold_l4_total <= l4_total;
    end
  end

  // Fold the checksums (cycles 12 and 13)
  logic [16:0] ip_fold;
  logic [15:0] ip_new;
  logic [16:0] l4_fold_q;
  logic [15:0] l4_sum;
  logic [15:0] l4_new;

  assign ip_fold = 17'(hold_ip_total[15:0]) + 17'(hold_ip_total[19:16]);
  assign ip_new  = ~(ip_fold[15:0] + 16'(ip_fold[16]));

  always_ff @(posedge clk) begin
    l4_fold_q <= 17'(hold_l4_total[15:0]) + 17'(hold_l4_total[20:16]);
  end

  assign l4_sum = l4_fold_q[15:0] + 16'(l4_fold_q[16]);

  // A UDP checksum of zero means none, so a computed zero is sent as FFFF
  assign l4_new = (hold_udp && l4_sum == 16'hFFFF) ? 16'hFFFF : ~l4_sum;

  // Patch the beat
  always_comb begin
    out_data = beat_data;
    if (hold_forward) begin
      if (beat_first) begin
        if (hold_tunnel) begin
          out_data[95:64]   = hold_src;
          out_data[127:96]  = hold_dst;
          out_data[255:240] = ip_new;
          if (hold_ports) begin
            out_data[175:160] = hold_sport;
            out_data[191:176] = hold_dport;
          end
        end else begin
          out_data[31:0]    = hold_src;
          out_data[63:32]   = hold_dst;
          out_data[239:224] = ip_new;
          if (hold_ports) begin
            out_data[143:128] = hold_sport;
            out_data[159:144] = hold_dport;
          end
        end
      end else begin
        if (hold_tcp) begin
          out_data[31:0]  = hold_seq;
          out_data[63:32] = hold_ack;
        end
        if (hold_l4) begin
          out_data[127:112] = l4_new;
        end
      end
    end
  end

  assign out_valid   = beat_valid;
  assign out_first   = beat_first;
  assign out_verdict = hold_verdict;
  assign out_conn    = hold_conn;

endmodule
