// Key-equation solver

module kes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  input  logic         start,
  input  logic [255:0] syndromes,
  input  logic [255:0] erasure_locators,
  input  logic [5:0]   rho,

  output logic         busy,
  output logic [263:0] lambda,
  output logic [255:0] omega,
  output logic [5:0]   length,
  output logic         length_fail,
  output logic         degree_fail
);

  // Step 0 is idle, 1 to 32 iterate, 33 to 64 form the evaluator
  logic [6:0] step;
  logic [5:0] erasures_used;

  logic [7:0] locator [33];
  logic [7:0] previous [33];
  logic [7:0] gamma;
  logic [7:0] syndrome_ring [32];
  logic [7:0] aligned [32];
  logic [7:0] erasure_queue [32];
  logic [7:0] evaluator [32];

  logic iterating;
  logic erasure_step;
  logic length_step;
  logic [7:0] discrepancy;
  logic [7:0] factor;
  logic [7:0] product [32];
  logic [7:0] scaled [33];
  logic [7:0] shifted [33];
  logic [7:0] updated [33];

  assign iterating = (step >= 7'd1) && (step <= 7'd32);
  assign erasure_step = ({1'b0, step} <= {2'b00, erasures_used});

  // Discrepancy products on the aligned syndromes
  for (genvar j = 0; j < 32; j++) begin : g_product
    gf_mul u_mul (
      .a      (locator[j]),
      .b      (aligned[j]),
      .product(product[j])
    );
  end

  // Sum the products in a balanced tree
  logic [7:0] level16 [16];
  logic [7:0] level8 [8];
  logic [7:0] level4 [4];
  logic [7:0] level2 [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level16[i] = product[2 * i] ^ product[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      level8[i] = level16[2 * i] ^ level16[2 * i + 1];
    end
    for (int i = 0; i < 4; i++) begin
      level4[i] = level8[2 * i] ^ level8[2 * i + 1];
    end
    for (int i = 0; i < 2; i++) begin
      level2[i] = level4[2 * i] ^ level4[2 * i + 1];
    end
    discrepancy = level2[0] ^ level2[1];
  end

  // An erasure step is the same update with gamma = 1 and the locator of the erasure in place of the discrepancy
  assign factor = erasure_step ? erasure_queue[0] : discrepancy;

  assign length_step = !erasure_step
                     && (discrepancy != 8'h00)
                     && ({1'b0, length, 1'b0} <= {2'b00, step[5:0]} - 8'd1 + {2'b00, erasures_used});

  // Locator update
  for (genvar j = 0; j < 33; j++) begin : g_update
    gf_mul u_scale (
      .a      (gamma),
      .b      (locator[j]),
      .product(scaled[j])
    );
    if (j == 0) begin : g_low
      assign shifted[j] = 8'h00;
    end else begin : g_high
      gf_mul u_shift (
        .a      (factor),
        .b      (previous[j - 1]),
        .product(shifted[j])
      );
    end
    assign updated[j] = scaled[j] ^ shifted[j];
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      busy <= 1'b0;
      length <= '0;
      erasures_used <= '0;
      gamma <= 8'h01;
    end else if (soft_rst) begin
      step <= '0;
      busy <= 1'b0;
      length <= '0;
      erasures_used <= '0;
      gamma <= 8'h01;
    end else if (start) begin
      step <= 7'd1;
      busy <= 1'b1;
      length <= '0;
      erasures_used <= rho;
      gamma <= 8'h01;
    end else if (busy) begin
      if (step == 7'd64) begin
        step <= '0;
        busy <= 1'b0;
      end else begin
        step <= step + 7'd1;
      end
      if (iterating && erasure_step) begin
        length <= step[5:0];
      end else if (iterating && length_step) begin
        length <= step[5:0] + erasures_used - length;
        gamma <= discrepancy;
      end
    end
  end

  // Locator and its companion
  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < 33; j++) begin
        locator[j] <= (j == 0) ? 8'h01 : 8'h00;
        previous[j] <= (j == 0) ? 8'h01 : 8'h00;
      end
    end else if (iterating) begin
      for (int j = 0; j < 33; j++) begin
        locator[j] <= updated[j];
      end
      for (int j = 0; j < 33; j++) begin
        if (erasure_step) begin
          previous[j] <= updated[j];
        end else if (length_step) begin
          previous[j] <= locator[j];
        end else begin
          previous[j] <= (j == 0) ? 8'h00 : previous[j - 1];
        end
      end
    end
  end

  // Syndrome alignment: aligned[j] holds S(r-1-j) in iteration r and S(k-j) for evaluator term k
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 32; i++) begin
        syndrome_ring[i] <= syndromes[8 * ((i + 1) % 32) +: 8];
        aligned[i] <= (i == 0) ? syndromes[7:0] : 8'h00;
      end
    end else if (busy) begin
      for (int i = 0; i < 32; i++) begin
        syndrome_ring[i] <= syndrome_ring[(i + 1) % 32];
      end
      aligned[0] <= syndrome_ring[0];
      for (int i = 1; i < 32; i++) begin
        aligned[i] <= (step == 7'd32) ? 8'h00 : aligned[i - 1];
      end
    end
  end

  // Erasure locators, one an erasure step
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 32; i++) begin
        erasure_queue[i] <= erasure_locators[8 * i +: 8];
      end
    end else if (iterating) begin
      for (int i = 0; i < 31; i++) begin
        erasure_queue[i] <= erasure_queue[i + 1];
      end
      erasure_queue[31] <= 8'h00;
    end
  end

  // Evaluator terms enter at the top and reach their index after the last step
  always_ff @(posedge clk) begin
    if (busy && !iterating) begin
      for (int i = 0; i < 31; i++) begin
        evaluator[i] <= evaluator[i + 1];
      end
      evaluator[31] <= discrepancy;
    end
  end

  // Verdict terms of the final locator: its degree equals L when coefficient L is the highest nonzero one
  logic above_length;
  logic at_length;

  always_comb begin
    above_length = 1'b0;
    for (int j = 1; j < 33; j++) begin
      above_length = above_length | ((locator[j] != 8'h00) && (6'(j) > length));
    end
    at_length = locator[length] != 8'h00;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_fail <= 1'b0;
      degree_fail <= 1'b0;
    end else if (soft_rst || start) begin
      length_fail <= 1'b0;
      degree_fail <= 1'b0;
    end else if (step == 7'd33) begin
      length_fail <= {1'b0, length, 1'b0} > 8'd32 + {2'b00, erasures_used};
      degree_fail <= !at_length || above_length;
    end
  end

  // Outputs
  for (genvar j = 0; j < 33; j++) begin : g_lambda
    assign lambda[8 * j +: 8] = locator[j];
  end

  for (genvar k = 0; k < 32; k++) begin : g_omega
    assign omega[8 * k +: 8] = evaluator[k];
  end

endmodule
