module npm_merge_select #(
  parameter int WIDTH  = 8,
  parameter int COLUMN = 0
) (
  input  logic [2:0]       token,
  input  logic             west_valid,
  input  logic [WIDTH-1:0] west_data,
  input  logic [2:0]       west_source,
  output logic             west_take,
  input  logic             north_valid,
  input  logic [WIDTH-1:0] north_data,
  output logic             north_take,
  input  logic             south_valid,
  input  logic [WIDTH-1:0] south_data,
  output logic             south_take,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [2:0]       out_source,
  input  logic             out_ready
);

  localparam logic [2:0] NORTH = 3'(COLUMN);
  localparam logic [2:0] SOUTH = 3'(COLUMN + 4);

  logic token_north;
  logic token_south;
  logic pick_north;
  logic pick_south;
  logic pick_west;

  // the token holder goes first, then the west lane, then the north and south slices
  assign token_north = (token == NORTH) & north_valid;
  assign token_south = (token == SOUTH) & south_valid;

  always_comb begin
    pick_north = 1'b0;
    pick_south = 1'b0;
    pick_west  = 1'b0;
    if (token_north) begin
      pick_north = 1'b1;
    end else if (token_south) begin
      pick_south = 1'b1;
    end else if (west_valid) begin
      pick_west = 1'b1;
    end else if (north_valid) begin
      pick_north = 1'b1;
    end else if (south_valid) begin
      pick_south = 1'b1;
    end
  end

  assign out_valid  = pick_west | pick_north | pick_south;
  assign out_data   = pick_north ? north_data : (pick_south ? south_data : west_data);
  assign out_source = pick_north ? NORTH : (pick_south ? SOUTH : west_source);
  assign west_take  = pick_west & out_ready;
  assign north_take = pick_north & out_ready;
  assign south_take = pick_south & out_ready;

endmodule
