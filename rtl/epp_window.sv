module epp_window
  import epp_pkg::*;
#(
  parameter int TRACK = 0,
  parameter int JOINT_TYPES = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  // each unit takes its own fields of the full banks
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [cfg_bits(JOINT_TYPES)-1:0]       cfg_bank_a,
  input  logic [cfg_bits(JOINT_TYPES)-1:0]       cfg_bank_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                   res_valid,
  input  logic                                   res_last,
  input  logic [5:0]                             res_beat,
  input  logic                                   res_partner,
  input  logic                                   res_bank,
  input  logic [31:0]                            res_r,
  input  logic [3:0]                             res_hard,
  output logic                                   win_valid,
  output logic                                   win_lead,
  output logic [5:0]                             win_beat,
  output logic                                   win_last,
  output logic                                   win_partner,
  output logic                                   win_bank,
  output logic [95:0]                            win_r,
  output logic [11:0]                            win_hard,
  output logic [1:0][17:0]                       win_own_tap,
  output logic [1:0][17:0]                       win_other_tap
);

  logic [cfg_bits(JOINT_TYPES)-1:0] bank;
  logic [31:0]                      older_r;
  logic [31:0]                      newer_r;
  logic [3:0]                       older_hard;
  logic [3:0]                       newer_hard;
  logic [1:0]                       flush_count;
  logic                             release_beat;
  logic                             lead_beat;
  logic                             flushing;

  assign release_beat = res_valid && (res_beat >= 6'd2);
  assign lead_beat = res_valid && (res_beat == 6'd1);
  assign flushing = (flush_count != 2'd0);

  assign bank = res_bank ? cfg_bank_b : cfg_bank_a;

  // two beats of lookahead
  always_ff @(posedge clk) begin
    if (res_valid) begin
      older_r <= newer_r;
      newer_r <= res_r;
      older_hard <= newer_hard;
      newer_hard <= res_hard;
    end
  end

  // beats 62 and 63 follow beat 63 by one and two cycles; the next codeword
  // cannot release a beat before its beat 2, so the flush never collides
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_count <= 2'd0;
    else if (res_valid && res_last)
      flush_count <= 2'd2;
    else if (flushing)
      flush_count <= flush_count - 2'd1;
  end

  release_during_flush : assert property (@(posedge clk) disable iff (!rst_n) !(release_beat && flushing));
  lead_during_first_flush : assert property (@(posedge clk) disable iff (!rst_n) !(lead_beat && (flush_count == 2'd2)));

  // the lead window of a codeword (its beats 0 and 1) lets the filter compute
  // positions 0 to 3 ahead of beat 0; it can share a cycle only with the
  // second flushed window, which needs no residuals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_lead <= 1'b0;
      win_last <= 1'b0;
    end else begin
      win_valid <= release_beat || flushing;
      win_lead <= lead_beat;
      win_last <= (flush_count == 2'd1);
    end
  end

  // the taps of the beat's bank are selected here, off the filter's multiplier
  // paths, in two copies to share the fanout; the flush shifts the last
  // window down by one beat and fills zeros past bit 255
  always_ff @(posedge clk) begin
    if (release_beat || lead_beat) begin
      win_r <= {res_r, newer_r, older_r};
      win_hard <= {res_hard, newer_hard, older_hard};
      win_beat <= res_beat - 6'd2;
      win_partner <= res_partner;
      win_bank <= res_bank;
      for (int copy = 0; copy < 2; copy++) begin
        for (int k = 0; k < 3; k++) begin
          win_own_tap[copy][6 * k +: TAP_BITS] <= bank[cfg_f(TRACK, k) +: TAP_BITS];
          win_other_tap[copy][6 * k +: TAP_BITS] <= bank[cfg_c(TRACK, k) +: TAP_BITS];
        end
      end
    end else if (flushing) begin
      win_r <= {32'd0, win_r[95:32]};
      win_hard <= {4'd0, win_hard[11:4]};
      win_beat <= win_beat + 6'd1;
    end
  end

endmodule
