// Egress arbiters with one shared order

module mre_arbiter (
  input  logic            clk,
  input  logic            reset,
  input  logic [1:0]      phase,
  input  logic [7:0][7:0] arb_req,
  input  logic [7:0]      arb_credit,
  input  logic [7:0]      hold,
  input  logic [7:0]      drop,
  output logic [7:0][7:0] grant,
  output logic [7:0]      discard
);

  localparam int CREDIT_BITS = $clog2(mre_pkg::EGRESS_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_START = CREDIT_BITS'(mre_pkg::EGRESS_DEPTH);
  localparam logic [CREDIT_BITS-1:0] CELL_BEATS = CREDIT_BITS'(4);

  // Bit of the precedence register that holds older[i][j], for i < j
  function automatic int pair_index(input int i, input int j);
    return i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  // request_q[i][e] is egress e in the residue of ingress i.
  // grant_q[e][i] grants egress e to ingress i, one-hot or zero per egress.
  // older_q[pair_index(i, j)] is high while ingress i ranks ahead of j.
  logic [7:0][7:0]             request_q;
  logic [7:0][7:0]             grant_q;
  logic [7:0]                  discard_q;
  logic [27:0]                 older_q;
  logic [2:0]                  pointer_q;
  logic [7:0]                  credit_q;
  logic [7:0][CREDIT_BITS-1:0] count_q;

  logic [7:0][7:0]             above;
  logic [7:0]                  enable;
  logic [7:0][7:0]             win;
  logic [7:0]                  leave;
  logic [2:0]                  next_pointer;
  logic [27:0]                 older_d;

  // Request station. It loads every cycle, so its inputs come straight from
  // the slice wires. R changes only at the end of cycle 3, so REQ holds the
  // slot's requests through cycles 1 and 2.
  always_ff @(posedge clk) begin
    request_q <= arb_req;
  end

  // Credit return station. It is cleared while the spine is in reset: in
  // the first cycle of a core reset the slices' credit registers still show
  // the beat sent in the cycle before, and a count loaded with the buffer's
  // depth must not take that credit once the reset has ended.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
    end else begin
      credit_q <= arb_credit;
    end
  end

  // Expand the precedence register
  always_comb begin
    above = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        above[i][j] = older_q[pair_index(i, j)];
        above[j][i] = ~older_q[pair_index(i, j)];
      end
    end
  end

  // Grant the first requester in the shared order
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      enable[e] = ~hold[e] & ((count_q[e] >= CELL_BEATS) | drop[e]);
      for (int i = 0; i < 8; i++) begin
        win[e][i] = enable[e] & request_q[i][e];
        for (int j = 0; j < 8; j++) begin
          if (j != i) begin
            win[e][i] = win[e][i] & (~request_q[j][e] | above[i][j]);
          end
        end
      end
    end
  end

  // Grant register, held for cycles 2, 3, 0 and 1
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q <= '0;
    end else if (phase == 2'd1) begin
      grant_q <= win;
    end
  end

  // Discard register, loaded with the grants
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_q <= '0;
    end else if (phase == 2'd1) begin
      discard_q <= drop;
    end
  end

  // Count free beats of each egress buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= {8{CREDIT_START}};
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (phase == 2'd1 && |win[e] && !drop[e]) begin
          count_q[e] <= count_q[e] + CREDIT_BITS'(credit_q[e]) - CELL_BEATS;
        end else begin
          count_q[e] <= count_q[e] + CREDIT_BITS'(credit_q[e]);
        end
      end
    end
  end

  // Find the ingresses whose heads leave in this slot
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      leave[i] = 1'b1;
      for (int e = 0; e < 8; e++) begin
        if (request_q[i][e] && !grant_q[e][i]) begin
          leave[i] = 1'b0;
        end
      end
    end
  end

  // Move leaving ingresses below the others, ordered among themselves from
  // the next slot's pointer
  always_comb begin
    next_pointer = pointer_q + 3'd1;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (leave[i] && leave[j]) begin
          older_d[pair_index(i, j)] = (next_pointer <= 3'(i)) | (next_pointer > 3'(j));
        end else if (leave[i]) begin
          older_d[pair_index(i, j)] = 1'b0;
        end else if (leave[j]) begin
          older_d[pair_index(i, j)] = 1'b1;
        end else begin
          older_d[pair_index(i, j)] = older_q[pair_index(i, j)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      older_q <= '1;
    end else if (phase == 2'd2) begin
      older_q <= older_d;
    end
  end

  // Advance the pointer once a slot
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= '0;
    end else if (phase == 2'd3) begin
      pointer_q <= next_pointer;
    end
  end

  assign grant   = grant_q;
  assign discard = discard_q;

endmodule
