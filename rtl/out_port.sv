// Output port

module out_port #(
  parameter int OUT_LEAD = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        out_start,
  /* verilator lint_off UNUSEDSIGNAL */
  // The core selects the read data by this buffer number
  input  logic        out_buffer,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_done,

  output logic        rd_en,
  output logic        rd_small,
  output logic [2:0]  rd_bank,
  output logic [10:0] rd_addr,
  input  logic [63:0] rd_rdata,
  input  logic [63:0] rd_small_rdata,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_err,

  input  logic        test_mode
);

  localparam logic [1:0] StateIdle = 2'd0;
  localparam logic [1:0] StateLead = 2'd1;
  localparam logic [1:0] StateRead = 2'd2;
  localparam logic [1:0] StateDrain = 2'd3;

  localparam logic [8:0] LastCodeword = 9'd303;
  localparam logic [4:0] LastWord = 5'd26;
  localparam logic [3:0] LeadCount = 4'(OUT_LEAD - 7);

  logic        gated_clk;
  logic        active;
  logic [1:0]  state;
  logic [3:0]  lead;
  logic [1:0]  phase;
  logic [8:0]  codeword;
  logic [4:0]  word;
  logic [2:0]  bank;
  logic [10:0] address;
  logic [5:0]  issued_codeword;
  logic        issued_first;
  logic        issued_last;
  logic [2:0]  word_stage;
  logic [2:0]  verdict_stage;
  logic [63:0] verdict;
  logic [63:0] shift;
  logic        held_err;
  logic        held_sof;
  logic        held_last;
  logic        loaded;
  logic [1:0]  pair;
  logic        capture;
  logic        group_start;

  // Gate the clock while no cluster is sent
  assign active = (state != StateIdle) | loaded | out_valid | out_done | (|word_stage) | (|verdict_stage);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (out_start | active),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  assign group_start = (word == 5'd0) & (codeword[5:0] == 6'd0);

  // Read the verdict word, then one LDC word every 4 cycles
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      lead <= '0;
      phase <= '0;
      codeword <= '0;
      word <= '0;
      bank <= '0;
      address <= '0;
      rd_en <= 1'b0;
      rd_small <= 1'b0;
      rd_bank <= '0;
      rd_addr <= '0;
      issued_codeword <= '0;
      issued_first <= 1'b0;
      issued_last <= 1'b0;
    end else if (soft_rst) begin
      state <= StateIdle;
      rd_en <= 1'b0;
      rd_small <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      rd_small <= 1'b0;
      unique case (state)
        StateIdle: begin
          if (out_start) begin
            state <= StateLead;
            lead <= LeadCount;
            codeword <= '0;
            word <= '0;
            bank <= '0;
            address <= '0;
          end
        end
        StateLead: begin
          lead <= lead - 4'd1;
          if (lead == 4'd0) begin
            state <= StateRead;
            phase <= '0;
            rd_en <= 1'b1;
            rd_small <= 1'b1;
            rd_addr <= {3'b000, 5'b11111, codeword[8:6]};
          end
        end
        StateRead: begin
          phase <= phase + 2'd1;
          if (phase == 2'd0) begin
            rd_en <= 1'b1;
            rd_bank <= bank;
            rd_addr <= address;
            issued_codeword <= codeword[5:0];
            issued_first <= (codeword == 9'd0) & (word == 5'd0);
            issued_last <= (codeword == LastCodeword) & (word == LastWord);
            if (word == LastWord) begin
              word <= '0;
              codeword <= codeword + 9'd1;
              address <= address + 11'd1;
              if (codeword == LastCodeword) begin
                state <= StateDrain;
              end
            end else begin
              word <= word + 5'd1;
              if (bank == 3'd4) begin
                bank <= '0;
                address <= address + 11'd1;
              end else begin
                bank <= bank + 3'd1;
              end
            end
          end else if (phase == 2'd3 && group_start) begin
            rd_en <= 1'b1;
            rd_small <= 1'b1;
            rd_addr <= {3'b000, 5'b11111, codeword[8:6]};
          end
        end
        default: begin
          if (out_done) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  // Follow each read to its data
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_stage <= '0;
      verdict_stage <= '0;
      verdict <= '0;
    end else if (soft_rst) begin
      word_stage <= '0;
      verdict_stage <= '0;
    end else begin
      word_stage <= {word_stage[1:0], rd_en & ~rd_small};
      verdict_stage <= {verdict_stage[1:0], rd_en & rd_small};
      if (verdict_stage[2]) begin
        verdict <= rd_small_rdata;
      end
    end
  end

  // Serialize each word into four output words
  assign capture = word_stage[2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      held_err <= 1'b0;
      held_sof <= 1'b0;
      held_last <= 1'b0;
      loaded <= 1'b0;
      pair <= '0;
      out_data <= '0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_err <= 1'b0;
      out_done <= 1'b0;
    end else if (soft_rst) begin
      loaded <= 1'b0;
      out_data <= '0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_err <= 1'b0;
      out_done <= 1'b0;
    end else begin
      if (capture) begin
        shift <= rd_rdata;
        held_err <= verdict[issued_codeword];
        held_sof <= issued_first;
        held_last <= issued_last;
        pair <= '0;
      end else begin
        shift <= {16'h0000, shift[63:16]};
        pair <= pair + 2'd1;
      end
      loaded <= capture | (loaded & (pair != 2'd3));
      out_valid <= loaded;
      out_done <= loaded & held_last & (pair == 2'd3);
      if (loaded) begin
        out_data <= {shift[7:0], shift[15:8]};
        out_sof <= held_sof & (pair == 2'd0);
        out_err <= held_err;
      end else begin
        out_data <= '0;
        out_sof <= 1'b0;
        out_err <= 1'b0;
      end
    end
  end

  start_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n || soft_rst)
      !out_start || (state == StateIdle)
  );

endmodule
