module epp_corrector
  import epp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       fmt_valid,
  input  logic [1:0][5:0]  fmt_beat,
  input  logic [1:0]       fmt_seq,
  input  logic [1:0][3:0]  fmt_hard,
  input  logic [1:0][19:0] fmt_rel,
  input  logic [1:0]       dec_valid,
  input  logic [1:0]       dec_apply,
  input  logic [1:0][2:0]  dec_type,
  input  logic [1:0][7:0]  dec_pos,
  input  logic [1:0][4:0]  dec_rel,
  input  logic [1:0][1:0]  dec_status,
  output logic [1:0]       ldpc_valid,
  output logic [1:0]       ldpc_first,
  output logic [1:0][3:0]  ldpc_bits,
  output logic [1:0][19:0] ldpc_rel,
  output logic [1:0][1:0]  ldpc_status
);

  for (genvar t = 0; t < 2; t++) begin : g_lane
    logic        read_active;
    logic [5:0]  read_beat;
    logic        read_half;
    logic        read_pointer;
    logic        held_apply;
    logic [2:0]  held_type;
    logic [7:0]  held_pos;
    logic [4:0]  held_rel;
    logic [1:0]  held_status;
    logic        flip_valid;
    logic [5:0]  flip_beat;
    logic        flip_apply;
    logic [2:0]  flip_type;
    logic [7:0]  flip_pos;
    logic [4:0]  flip_rel;
    logic [1:0]  flip_status;
    logic [3:0]  type_mask;
    logic [3:0]  flip;
    logic [63:0] entry;
    logic        valid_n;
    logic        first_n;
    logic [3:0]  bits_n;
    logic [19:0] rel_n;
    logic [1:0]  status_n;

    // staging write, one entry per beat at {codeword parity, beat}
    epp_sram_tp u_staging (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_active),
      .read_address  ({read_half, read_beat}),
      .read_data     (entry),
      .write_enable  (fmt_valid[t]),
      .write_address ({fmt_seq[t], fmt_beat[t]}),
      .write_data    ({40'd0, fmt_rel[t], fmt_hard[t]}),
      .write_mask    ({40'd0, {24{1'b1}}})
    );

    // read burst and the decision that waits for it; in back-to-back traffic
    // a decision arrives in the cycle that reads the last burst's beat 63
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_active <= 1'b0;
        read_beat <= 6'd0;
        read_half <= 1'b0;
        read_pointer <= 1'b0;
      end else if (dec_valid[t]) begin
        read_active <= 1'b1;
        read_beat <= 6'd0;
        read_half <= read_pointer;
        read_pointer <= ~read_pointer;
      end else if (read_active) begin
        read_beat <= read_beat + 6'd1;
        if (read_beat == 6'd63)
          read_active <= 1'b0;
      end
    end

    // a decision comes at the earliest with the last beat of the burst before,
    // and no beat is written in the cycle that reads it
    decision_in_burst : assert property (@(posedge clk) disable iff (!rst_n)
      !(dec_valid[t] && read_active && (read_beat != 6'd63)));
    staging_collision : assert property (@(posedge clk) disable iff (!rst_n)
      !(fmt_valid[t] && read_active && ({fmt_seq[t], fmt_beat[t]} == {read_half, read_beat})));

    always_ff @(posedge clk) begin
      if (dec_valid[t]) begin
        held_apply <= dec_apply[t];
        held_type <= dec_type[t];
        held_pos <= dec_pos[t];
        held_rel <= dec_rel[t];
        held_status <= dec_status[t];
      end
    end

    // flip stage; the decision is taken when beat 0 enters, because the next
    // codeword's decision can arrive before beats 62 and 63 have left
    always_ff @(posedge clk) begin
      if (!rst_n)
        flip_valid <= 1'b0;
      else
        flip_valid <= read_active;
    end

    always_ff @(posedge clk) begin
      flip_beat <= read_beat;
      if (read_active && (read_beat == 6'd0)) begin
        flip_apply <= held_apply;
        flip_type <= held_type;
        flip_pos <= held_pos;
        flip_rel <= held_rel;
        flip_status <= held_status;
      end
    end

    always_comb begin
      case (flip_type)
        3'd0: type_mask = 4'b0001;
        3'd1: type_mask = 4'b0011;
        3'd2: type_mask = 4'b0111;
        3'd3: type_mask = 4'b1111;
        3'd4: type_mask = 4'b0101;
        3'd5: type_mask = 4'b1001;
        3'd6: type_mask = 4'b1011;
        default: type_mask = 4'b1101;
      endcase
    end

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        logic [8:0] offset;
        offset = {1'b0, flip_beat, 2'(j)} - {1'b0, flip_pos};
        flip[j] = flip_apply && (offset[8:2] == 7'd0) && type_mask[offset[1:0]];
      end
    end

    // output registers, zero between bursts; they hold the complement, so that
    // the library's inverting flip-flops drive the ports without an inverter
    // in the output budget
    always_ff @(posedge clk) begin
      if (!rst_n || !flip_valid) begin
        valid_n <= 1'b1;
        first_n <= 1'b1;
        bits_n <= 4'hf;
        rel_n <= 20'hfffff;
        status_n <= 2'b11;
      end else begin
        valid_n <= 1'b0;
        first_n <= (flip_beat != 6'd0);
        bits_n <= ~(entry[3:0] ^ flip);
        for (int j = 0; j < 4; j++)
          rel_n[5 * j +: REL_BITS] <= ~(flip[j] ? flip_rel : entry[4 + 5 * j +: REL_BITS]);
        status_n <= ~flip_status;
      end
    end

    assign ldpc_valid[t] = ~valid_n;
    assign ldpc_first[t] = ~first_n;
    assign ldpc_bits[t] = ~bits_n;
    assign ldpc_rel[t] = ~rel_n;
    assign ldpc_status[t] = ~status_n;
  end

endmodule
