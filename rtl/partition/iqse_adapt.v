// Tap adaptation of one partition. Every input cycle's window word is
// written into the polarization's window SRAM on clk, and during the next
// window the engines walk the finished half on clk_adapt, one read of every
// other word per clk_adapt cycle. The sums of each walk are sent to the top
// as ten words, and the taps that the top broadcasts back are held in shadow
// registers and committed to the active taps at the next window start.
module iqse_adapt #(parameter GRAD_ENGINES = 1) (
    input         clk,
    input         clk_adapt,
    input         rst,
    input         window_start,
    input         window_restart,
    input  [63:0] word_x,
    input  [63:0] word_y,
    output [79:0] taps_x,
    output [79:0] taps_y,
    output        adapt_grad_valid,
    output        adapt_grad_update,
    output [37:0] adapt_grad_data,
    input         adapt_tap_valid,
    input  [19:0] adapt_tap_data
);

wire         write_enable;
wire   [6:0] write_address;
wire   [1:0] filled;
wire         window_mark;
wire         read_enable;
wire   [6:0] read_address;
wire  [63:0] read_x;
wire  [63:0] read_y;
wire   [1:0] data_phase;
wire         walk_filled;
wire         product_valid;
wire         product_first;
wire         sums_ready;
wire         sums_filled;
wire         full_use_x;
wire         full_use_y;
wire [103:0] full_products_x;
wire [103:0] full_products_y;
wire  [23:0] full_energies_x;
wire  [23:0] full_energies_y;
wire         half_use_x;
wire         half_use_y;
wire  [51:0] half_products_x;
wire  [51:0] half_products_y;
wire [189:0] sums_x;
wire [189:0] sums_y;

// Window write
iqse_window_writer u_writer (
    .clk            (clk),
    .rst            (rst),
    .window_start   (window_start),
    .window_restart (window_restart),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .filled         (filled)
);

// Window SRAMs
iqse_regfile u_window_x (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (word_x),
    .read_clk      (clk_adapt),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_x)
);

iqse_regfile u_window_y (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (word_y),
    .read_clk      (clk_adapt),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_y)
);

// Walk
iqse_window_walker u_walker (
    .clk_adapt     (clk_adapt),
    .rst           (rst),
    .window_start  (window_start),
    .filled        (filled),
    .window_mark   (window_mark),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .data_phase    (data_phase),
    .walk_filled   (walk_filled),
    .product_valid (product_valid),
    .product_first (product_first),
    .sums_ready    (sums_ready),
    .sums_filled   (sums_filled)
);

// Full engines
// A single engine takes X on even reads and Y on odd reads, and symbol b on
// reads 2 and 3 of every four. Two or more engines give one per polarization,
// on symbol b at odd reads.
generate
    if (GRAD_ENGINES == 1) begin : full_single
        wire         engine_use;
        wire [103:0] engine_products;
        wire  [23:0] engine_energies;
        reg          engine_on_y;

        iqse_grad_engine u_engine (
            .clk_adapt   (clk_adapt),
            .rst         (rst),
            .word        (data_phase[0] ? read_y : read_x),
            .select_b    (data_phase[1]),
            .enable      (walk_filled),
            .product_use (engine_use),
            .products    (engine_products),
            .energies    (engine_energies)
        );

        always @(posedge clk_adapt) begin
            if (rst)
                engine_on_y <= 1'b0;
            else
                engine_on_y <= data_phase[0];
        end

        assign full_use_x = engine_use & ~engine_on_y;
        assign full_use_y = engine_use & engine_on_y;
        assign full_products_x = engine_products;
        assign full_products_y = engine_products;
        assign full_energies_x = engine_energies;
        assign full_energies_y = engine_energies;
    end else begin : full_pair
        iqse_grad_engine u_engine_x (
            .clk_adapt   (clk_adapt),
            .rst         (rst),
            .word        (read_x),
            .select_b    (data_phase[0]),
            .enable      (walk_filled),
            .product_use (full_use_x),
            .products    (full_products_x),
            .energies    (full_energies_x)
        );

        iqse_grad_engine u_engine_y (
            .clk_adapt   (clk_adapt),
            .rst         (rst),
            .word        (read_y),
            .select_b    (data_phase[0]),
            .enable      (walk_filled),
            .product_use (full_use_y),
            .products    (full_products_y),
            .energies    (full_energies_y)
        );
    end
endgenerate

// Half engines
// A half engine works on the symbol that the full engine of its polarization
// leaves, so it takes b on even reads. With three engines the single half
// engine alternates between X and Y like the single full engine.
generate
    if (GRAD_ENGINES == 3) begin : half_single
        wire        engine_use;
        wire [51:0] engine_products;
        reg         engine_on_y;

        iqse_grad_half_engine u_half_engine (
            .clk_adapt   (clk_adapt),
            .rst         (rst),
            .word        (data_phase[0] ? read_y : read_x),
            .select_b    (~data_phase[0]),
            .enable      (walk_filled),
            .product_use (engine_use),
            .products    (engine_products)
        );

        always @(posedge clk_adapt) begin
            if (rst)
                engine_on_y <= 1'b0;
            else
                engine_on_y <= data_phase[0];
        end

        assign half_use_x = engine_use & ~engine_on_y;
        assign half_use_y = engine_use & engine_on_y;
        assign half_products_x = engine_products;
        assign half_products_y = engine_products;
    end else if (GRAD_ENGINES == 4) begin : half_pair
        iqse_grad_half_engine u_half_engine_x (
            .clk_adapt   (clk_adapt),
            .rst         (rst),
            .word        (read_x),
            .select_b    (~data_phase[0]),
            .enable      (walk_filled),
            .product_use (half_use_x),
            .products    (half_products_x)
        );

        iqse_grad_half_engine u_half_engine_y (
            .clk_adapt   (clk_adapt),
            .rst         (rst),
            .word        (read_y),
            .select_b    (~data_phase[0]),
            .enable      (walk_filled),
            .product_use (half_use_y),
            .products    (half_products_y)
        );
    end else begin : half_none
        assign half_use_x = 1'b0;
        assign half_use_y = 1'b0;
        assign half_products_x = 52'd0;
        assign half_products_y = 52'd0;
    end
endgenerate

// Sums
iqse_grad_accumulator u_sums_x (
    .clk_adapt     (clk_adapt),
    .accumulate    (product_valid),
    .first         (product_first),
    .full_use      (full_use_x),
    .full_products (full_products_x),
    .full_energies (full_energies_x),
    .half_use      (half_use_x),
    .half_products (half_products_x),
    .sums          (sums_x)
);

iqse_grad_accumulator u_sums_y (
    .clk_adapt     (clk_adapt),
    .accumulate    (product_valid),
    .first         (product_first),
    .full_use      (full_use_y),
    .full_products (full_products_y),
    .full_energies (full_energies_y),
    .half_use      (half_use_y),
    .half_products (half_products_y),
    .sums          (sums_y)
);

// Gradient send
iqse_grad_sender u_sender (
    .clk_adapt   (clk_adapt),
    .rst         (rst),
    .sums_ready  (sums_ready),
    .sums_filled (sums_filled),
    .sums_x      (sums_x),
    .sums_y      (sums_y),
    .grad_valid  (adapt_grad_valid),
    .grad_update (adapt_grad_update),
    .grad_data   (adapt_grad_data)
);

// Tap broadcast and commit
iqse_tap_shadow u_taps (
    .clk            (clk),
    .clk_adapt      (clk_adapt),
    .rst            (rst),
    .window_start   (window_start),
    .window_restart (window_restart),
    .window_mark    (window_mark),
    .tap_valid      (adapt_tap_valid),
    .tap_data       (adapt_tap_data),
    .taps_x         (taps_x),
    .taps_y         (taps_y)
);

endmodule
