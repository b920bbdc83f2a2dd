module epp_deskew
  import epp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic [DESKEW_BEAT_BITS-1:0] in_beat,
  input  logic [DELAY_BITS-1:0]       cfg_delay,
  input  logic                        fmt_idle,
  output logic                        delay_change,
  output logic                        slot_valid,
  output logic                        lane_valid,
  output logic [DESKEW_BEAT_BITS-1:0] lane_beat
);

  localparam int WORD_BITS = 2 * DESKEW_BEAT_BITS;
  localparam int BUFFER_WORDS = 3;

  logic [DELAY_BITS-1:0]       delay;
  logic [DELAY_BITS-1:0]       requested_delay;
  logic                        short_delay;
  logic [2:0]                  idle_history;
  logic                        load;
  logic [DELAY_BITS-1:0]       fill;
  logic                        filled;

  logic [DESKEW_BEAT_BITS-1:0] history [3];
  logic [DESKEW_BEAT_BITS-1:0] short_beat;

  logic                        stage_valid;
  logic                        stage_lane;
  logic                        stage_pop;
  logic [DESKEW_BEAT_BITS-1:0] stage_beat;

  logic                        phase;
  logic                        odd_beat;
  logic [DESKEW_BEAT_BITS-1:0] even_beat;
  logic                        word_complete;
  logic                        write_direct;
  logic                        write_now;
  logic                        write_pending;
  logic [WORD_BITS-1:0]        pending_word;
  logic [WORD_BITS-1:0]        write_word;
  logic [9:0]                  write_pointer;
  logic [9:0]                  read_pointer;
  logic                        read_now;
  logic                        read_in_flight;
  logic                        flight_pair;

  logic [1:0]                  pair_write;
  logic [1:0]                  pair_read;
  logic [1:0]                  pair_access;
  logic [7:0]                  pair_address [2];
  logic [63:0]                 read_data [4];
  logic [WORD_BITS-1:0]        read_word;

  logic [WORD_BITS-1:0]        buffer [BUFFER_WORDS];
  logic [1:0]                  buffer_count;
  logic [1:0]                  buffer_head;
  logic [1:0]                  buffer_tail;
  logic                        head_odd;
  logic [WORD_BITS-1:0]        head_word;
  logic [DESKEW_BEAT_BITS-1:0] head_beat;
  logic                        word_done;

  // delay load in a gap
  assign requested_delay = (cfg_delay > DELAY_BITS'(MAX_DELAY)) ? DELAY_BITS'(MAX_DELAY) : cfg_delay;
  assign load = !in_valid && (&idle_history) && fmt_idle && (requested_delay != delay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_history <= 3'b000;
      delay <= '0;
      short_delay <= 1'b1;
      delay_change <= 1'b0;
    end else begin
      idle_history <= {idle_history[1:0], !in_valid};
      delay_change <= load;
      if (load) begin
        delay <= requested_delay;
        short_delay <= (requested_delay < DELAY_BITS'(4));
      end
    end
  end

  // fill count
  assign filled = (fill >= delay);

  always_ff @(posedge clk) begin
    if (!rst_n || load)
      fill <= '0;
    else if (in_valid && fill != DELAY_BITS'(MAX_DELAY))
      fill <= fill + 1'b1;
  end

  // register path for delays below four
  always_ff @(posedge clk) begin
    if (in_valid && short_delay) begin
      history[0] <= in_beat;
      history[1] <= history[0];
      history[2] <= history[1];
    end
  end

  always_comb begin
    case (delay[1:0])
      2'd1: short_beat = history[0];
      2'd2: short_beat = history[1];
      2'd3: short_beat = history[2];
      default: short_beat = in_beat;
    endcase
  end

  // first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lane <= 1'b0;
      stage_pop <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_lane <= in_valid && filled;
      stage_pop <= in_valid && filled && !short_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (short_delay)
      stage_beat <= short_beat;
  end

  // pair p writes when phase equals p and reads otherwise, so no macro sees two accesses in a cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // write side
  assign word_complete = in_valid && odd_beat && !short_delay;
  assign write_direct = word_complete && (phase == write_pointer[0]);
  assign write_now = write_direct || write_pending;
  assign write_word = write_pending ? pending_word : {in_beat, even_beat};

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      odd_beat <= 1'b0;
      write_pending <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (in_valid && !short_delay)
        odd_beat <= !odd_beat;
      write_pending <= word_complete && !write_direct;
      if (write_now)
        write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !short_delay && !odd_beat)
      even_beat <= in_beat;
    if (word_complete && !write_direct)
      pending_word <= {in_beat, even_beat};
  end

  // prefetch side
  assign read_now = !short_delay
                    && (read_pointer != write_pointer)
                    && (phase != read_pointer[0])
                    && ({1'b0, buffer_count} + {2'b00, read_in_flight} < 3'(BUFFER_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      read_pointer <= '0;
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= read_now;
      if (read_now)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now)
      flight_pair <= read_pointer[0];
  end

  // macro pairs
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_write[p] = write_now && (write_pointer[0] == p[0]);
      pair_read[p] = read_now && (read_pointer[0] == p[0]);
      pair_access[p] = pair_write[p] || pair_read[p];
      pair_address[p] = pair_write[p] ? write_pointer[8:1] : read_pointer[8:1];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    epp_sram_sp u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .access     (pair_access[m / 2]),
      .write      (pair_write[m / 2]),
      .address    (pair_address[m / 2]),
      .write_data ({11'd0, write_word[(m % 2) * DESKEW_BEAT_BITS +: DESKEW_BEAT_BITS]}),
      .read_data  (read_data[m])
    );
  end

  assign read_word = flight_pair ? {read_data[3][DESKEW_BEAT_BITS-1:0], read_data[2][DESKEW_BEAT_BITS-1:0]}
                                 : {read_data[1][DESKEW_BEAT_BITS-1:0], read_data[0][DESKEW_BEAT_BITS-1:0]};

  // prefetch buffer
  always_comb begin
    case (buffer_head)
      2'd0: head_word = buffer[0];
      2'd1: head_word = buffer[1];
      default: head_word = buffer[2];
    endcase
  end

  assign head_beat = head_odd ? head_word[WORD_BITS-1:DESKEW_BEAT_BITS] : head_word[DESKEW_BEAT_BITS-1:0];
  assign word_done = stage_pop && head_odd;

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      buffer_count <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      head_odd <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, read_in_flight} - {1'b0, word_done};
      if (read_in_flight)
        buffer_tail <= (buffer_tail == 2'd2) ? 2'd0 : buffer_tail + 1'b1;
      if (word_done)
        buffer_head <= (buffer_head == 2'd2) ? 2'd0 : buffer_head + 1'b1;
      if (stage_pop)
        head_odd <= !head_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (read_in_flight)
      buffer[buffer_tail] <= read_word;
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      slot_valid <= stage_valid;
      lane_valid <= stage_lane;
    end
  end

  always_ff @(posedge clk) begin
    lane_beat <= short_delay ? stage_beat : head_beat;
  end

  no_double_access: assert property (@(posedge clk) disable iff (!rst_n) !(|(pair_write & pair_read)));
  beat_prefetched: assert property (@(posedge clk) disable iff (!rst_n) !(stage_pop && buffer_count == 2'd0));

endmodule
