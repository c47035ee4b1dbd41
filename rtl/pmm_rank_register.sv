// Rank key register

module pmm_rank_register #(
  parameter int          WIDTH = 19,
  parameter logic [63:0] REACH = '1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Collect the index bits that are set, or clear, in some entry of REACH
  function automatic logic [5:0] index_bits(logic value);
    index_bits = '0;
    for (int m = 0; m < 64; m++) begin
      if (REACH[m])
        index_bits |= value ? 6'(m) : ~6'(m);
    end
  endfunction

  localparam logic [5:0] SET = index_bits(1'b1);
  localparam logic [5:0] VARYING = SET & index_bits(1'b0);

  // Hold nothing where no entry can arrive, because a missing key is zero
  if (REACH == '0) begin : missing
    assign q = '0;
  end else begin : present
    logic [WIDTH-1:6] count;
    logic [5:0]       index;

    always_ff @(posedge clk) begin
      if (load)
        count <= d[WIDTH-1:6];
    end

    // Register the index bits that differ between the entries, and drive the
    // shared ones as constants, inverted like the key's index
    for (genvar b = 0; b < 6; b++) begin : index_bit
      if (VARYING[b]) begin : held
        logic value;

        always_ff @(posedge clk) begin
          if (load)
            value <= d[b];
        end

        assign index[b] = value;
      end else begin : shared
        assign index[b] = ~SET[b];
      end
    end

    assign q = {count, index};
  end

endmodule
