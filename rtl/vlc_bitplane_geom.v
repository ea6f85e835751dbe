// Plane size and Norm-6 tiling of one picture configuration
module vlc_bitplane_geom (
    input  wire [13:0] size,
    output wire [7:0]  width,
    output wire [6:0]  col_last,
    output wire [6:0]  row_last,
    output wire        tall_tiles,
    output wire [1:0]  left_cols,
    output wire        top_row,
    output wire        odd_count
);

    wire [6:0] width_field;
    wire [6:0] height_field;
    wire [7:0] height;
    wire [1:0] width_mod3;
    wire [1:0] height_mod3;

    // a size field of 0 stands for 128
    assign width_field = size[6:0];
    assign height_field = size[13:7];
    assign width = {width_field == 7'd0, width_field};
    assign height = {height_field == 7'd0, height_field};
    assign col_last = width_field - 7'd1;
    assign row_last = height_field - 7'd1;

    vlc_bitplane_mod3 u_width_mod3 (
        .value  (width),
        .residue(width_mod3)
    );

    vlc_bitplane_mod3 u_height_mod3 (
        .value  (height),
        .residue(height_mod3)
    );

    // tiling choice
    assign tall_tiles = (height_mod3 == 2'd0) & (width_mod3 != 2'd0);
    assign left_cols = tall_tiles ? {1'b0, width[0]} : width_mod3;
    assign top_row = ~tall_tiles & height[0];
    assign odd_count = width[0] & height[0];

endmodule
