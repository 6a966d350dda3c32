// Issue picker of the channel window
//
// The picker grants one eligible entry a cycle, the oldest of those that hit the open row of
// their bank or are old, or the oldest of all if there is none. Because every entry ages at
// the same rate from its insert, an old eligible entry is always older than any younger
// row hit, so the age limit wins over the row preference. The age matrix keeps one bit per
// pair of entries and is written at insert, so selection and age update fit one cycle.
module esinor_chan_picker #(
  parameter int WINDOW_DEPTH = esinor_pkg::WINDOW_DEPTH
) (
  input  logic clk,
  input  logic ins_valid,
  input  logic [WINDOW_DEPTH-1:0] ins_onehot,
  input  logic [WINDOW_DEPTH-1:0] eligible,
  input  logic [WINDOW_DEPTH-1:0] row_hit,
  input  logic [WINDOW_DEPTH-1:0] old,
  output logic [WINDOW_DEPTH-1:0] grant,
  input  logic [WINDOW_DEPTH-1:0] starving,
  output logic [WINDOW_DEPTH-1:0] starving_oldest,
  input  logic [WINDOW_DEPTH-1:0] hold_onehot,
  output logic [WINDOW_DEPTH-1:0] hold_younger
);

  // Age matrix, upper triangle: first_older_q[i][j] (i < j) is set when entry i is older
  // than entry j. Bits of entries that are not valid are stale and never looked at, because
  // every candidate set is a subset of the valid entries.
  logic [WINDOW_DEPTH-1:0] first_older_q [WINDOW_DEPTH];

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = i + 1; j < WINDOW_DEPTH; j++) begin
        if (ins_valid && ins_onehot[j]) begin
          first_older_q[i][j] <= 1'b1;
        end else if (ins_valid && ins_onehot[i]) begin
          first_older_q[i][j] <= 1'b0;
        end
      end
    end
  end

  // older[i][j]: entry j is older than entry i
  logic [WINDOW_DEPTH-1:0] older [WINDOW_DEPTH];

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (j < i) begin
          older[i][j] = first_older_q[j][i];
        end else if (j > i) begin
          older[i][j] = ~first_older_q[i][j];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Precedence from flops only
  // beats[i][j]: entry j goes before entry i when both are eligible. A preferred entry goes
  // before one that is not, and the older entry goes first among equals. This is the
  // majority of (p_j, older, ~p_i), and it does not wait for the eligibility of this cycle.
  logic [WINDOW_DEPTH-1:0] preferred;
  logic [WINDOW_DEPTH-1:0] beats [WINDOW_DEPTH];

  assign preferred = row_hit | old;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        beats[i][j] = (preferred[j] & older[i][j]) | (~preferred[i] & (preferred[j] | older[i][j]));
      end
    end
  end

  // Grant
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      grant[i] = eligible[i] & ~|(eligible & beats[i]);
    end
  end

  // Starvation hold: the oldest starving entry, and the entries younger than the held one
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      starving_oldest[i] = starving[i] & ~|(starving & older[i]);
      hold_younger[i] = |(hold_onehot & older[i]);
    end
  end

endmodule
