module npm_tracker_encode (
  input  logic [127:0] request,
  output logic         any,
  output logic [6:0]   index
);

  logic [15:0]      group_any;
  logic [15:0][2:0] group_index;
  logic [3:0]       group;

  // lowest set bit in each group of eight
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [7:0] bits;

    assign bits         = request[8*g +: 8];
    assign group_any[g] = |bits;

    always_comb begin
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
  end

  always_comb begin
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
  end

  assign any   = |group_any;
  assign index = {group, group_index[group]};

endmodule
