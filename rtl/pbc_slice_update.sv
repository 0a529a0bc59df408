// Forward and update stage: newest words, partial-word merge and the single-cycle descriptor update.
module pbc_slice_update (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // DATA REGISTER
  input  logic               r5_go,
  input  logic               r5_fill,
  input  logic [7:0]         r5_pending,
  input  logic               r5_atomic,
  input  logic               r5_cas,
  input  logic [2:0]         r5_column,
  input  logic               r5_rsp_line,
  input  logic               r5_rsp_dsc,
  input  logic               r5_status_error,
  input  logic [15:0]        r5_tag,
  input  logic [511:0]       r5_data,
  input  logic [63:0]        r5_enables,
  input  logic [511:0]       r5_read_data,
  input  logic [63:0]        r5_stored,
  input  logic [7:0]         r5_forward,
  input  logic               r5_forward_word,
  input  logic [2:0]         r4_column,          // word that the next request may take

  // RESULT FOR THE PENDING WRITES
  output logic [7:0][63:0]   result,

  // UPDATE REGISTER
  output logic               r6_go,
  output logic               r6_rsp_line,
  output logic               r6_rsp_dsc,
  output logic [15:0]        r6_tag,
  output logic [1:0]         r6_status,
  output logic [511:0]       r6_data,
  output logic [63:0]        r6_old
);

  logic [63:0]       r6_update;
  logic [7:0][63:0]  base;
  logic [7:0][63:0]  line;
  logic [63:0]       stored;
  logic [63:0]       old;
  logic [63:0]       operand;
  logic [63:0]       compare;
  logic [63:0]       forward_sum;
  logic [63:0]       stored_sum;
  logic              forward_equal;
  logic              stored_equal;
  logic [63:0]       forward_new;
  logic [63:0]       stored_new;
  logic [63:0]       new_word;
  logic              cas_fail;

  // NEWEST COPY OF EACH COLUMN
  // The request one ahead has not yet reached the pending writes, so its columns are
  // taken from the update register. A fill carries all byte enables, so the merge
  // passes its line unchanged.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [63:0] mask;
      for (int b = 0; b < 8; b++) begin
        mask[8 * b +: 8] = {8{r5_enables[8 * k + b]}};
      end
      base[k] = r5_forward[k] ? r6_data[64 * k +: 64] : r5_read_data[64 * k +: 64];
      if (r5_pending[k] || r5_fill) begin
        line[k] = (base[k] & ~mask) | (r5_data[64 * k +: 64] & mask);
      end else begin
        line[k] = base[k];
      end
    end
  end

  // DESCRIPTOR UPDATE
  // The loop from the update word through the adder or comparator back into the
  // update word is the single-cycle path for back-to-back atomics to one word.
  // Both sources are computed in full and chosen at the end, so the choice of the
  // forwarded word is off the adder's path.
  assign stored         = r5_stored;
  assign old            = r5_forward_word ? r6_update : stored;
  assign operand        = r5_data[63:0];
  assign compare        = r5_data[127:64];
  assign forward_sum    = r6_update + operand;
  assign stored_sum     = stored + operand;
  assign forward_equal  = (r6_update == compare);
  assign stored_equal   = (stored == compare);
  assign forward_new    = r5_cas ? (forward_equal ? operand : r6_update) : forward_sum;
  assign stored_new     = r5_cas ? (stored_equal ? operand : stored) : stored_sum;
  assign new_word       = r5_forward_word ? forward_new : stored_new;
  assign cas_fail       = r5_cas && !(r5_forward_word ? forward_equal : stored_equal);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      result[k] = (r5_atomic && (r5_column == 3'(k))) ? new_word : line[k];
    end
  end

  // UPDATE REGISTER
  logic load;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_go <= 1'b0;
    end else begin
      r6_go <= r5_go;
    end
  end

  always_ff @(posedge clk) begin
    r6_rsp_line <= r5_rsp_line;
    r6_rsp_dsc  <= r5_rsp_dsc;
    r6_tag      <= r5_tag;
    r6_status   <= {cas_fail && !r5_status_error, r5_status_error};
    r6_old      <= r5_status_error ? 64'd0 : old;
    r6_update   <= r5_atomic ? new_word : line[r4_column];
  end

  assign load = r5_go;

  pbc_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    r6_data <= result;
  end

endmodule
