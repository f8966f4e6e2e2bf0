// Rounding, saturation and output queue of the ramp filter onto the frow_ port.
module filter_output #(
    parameter DEPTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [4:0]  gain,
    input  wire        in_valid,
    input  wire [41:0] in_sum,
    input  wire        in_negative,    // sign of in_sum
    input  wire        in_first,
    input  wire        in_last,
    output wire        in_room,
    output wire        busy,
    output reg         frow_valid,
    input  wire        frow_ready,
    output reg  [15:0] frow_data,
    output reg         frow_first,
    output reg         frow_last,
    output reg         saturated_sent
);

    localparam POINTER_BITS = (DEPTH > 4) ? 3 : 2;
    localparam LAST_ENTRY = DEPTH - 1;
    localparam SLOTS = 1 << POINTER_BITS;

    // GAIN AND ROUNDING BIAS
    reg  [4:0]  gain_shift;
    wire [30:0] bias_half = (gain_shift == 5'd0) ? 31'd0 : (31'd1 << (gain_shift - 5'd1));
    wire [30:0] bias_below = (gain_shift == 5'd0) ? 31'd0 : ~({31{1'b1}} << (gain_shift - 5'd1));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_shift <= 5'd0;
        end else begin
            gain_shift <= gain;
        end
    end

    // BIASED SUM
    // A negative sum takes a bias one below the half step, so that the
    // arithmetic shift afterwards rounds ties away from zero. The biased sum
    // is formed in three slices of 14 bits, one a stage, each with the carry
    // of the slice below. The pending carry of the lanes' split sum enters the
    // sum's top half in the first stage.
    wire [19:0] in_high = in_sum[41:22];
    wire [20:0] in_low = in_sum[21:1];
    wire        in_carry = in_sum[0];
    wire [20:0] in_top = {in_high[19], in_high} + {20'd0, in_carry};
    wire [30:0] in_bias = in_negative ? bias_below : bias_half;
    wire [14:0] in_slice = {1'b0, in_low[13:0]} + {1'b0, in_bias[13:0]};

    reg         low_valid;
    reg         low_first;
    reg         low_last;
    reg         low_negative;
    reg  [13:0] low_slice;
    reg         low_carry;
    reg  [27:0] low_rest;       // bits 41:14 of the sum

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
        end else begin
            low_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        low_first    <= in_first;
        low_last     <= in_last;
        low_negative <= in_negative;
        low_slice    <= in_slice[13:0];
        low_carry    <= in_slice[14];
        low_rest     <= {in_top, in_low[20:14]};
    end

    wire [30:0] low_bias = low_negative ? bias_below : bias_half;
    wire [14:0] low_next = {1'b0, low_rest[13:0]} + {1'b0, low_bias[27:14]} + {14'd0, low_carry};

    reg         middle_valid;
    reg         middle_first;
    reg         middle_last;
    reg         middle_negative;
    reg  [27:0] middle_slices;
    reg         middle_carry;
    reg  [13:0] middle_rest;    // bits 41:28 of the sum

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
        end else begin
            middle_valid <= low_valid;
        end
    end

    always @(posedge clk) begin
        middle_first    <= low_first;
        middle_last     <= low_last;
        middle_negative <= low_negative;
        middle_slices   <= {low_next[13:0], low_slice};
        middle_carry    <= low_next[14];
        middle_rest     <= low_rest[27:14];
    end

    wire [30:0] middle_bias = middle_negative ? bias_below : bias_half;
    wire [13:0] middle_next = middle_rest + {11'd0, middle_bias[30:28]} + {13'd0, middle_carry};

    reg         biased_valid;
    reg         biased_first;
    reg         biased_last;
    reg  [41:0] biased_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            biased_valid <= 1'b0;
        end else begin
            biased_valid <= middle_valid;
        end
    end

    always @(posedge clk) begin
        biased_first <= middle_first;
        biased_last  <= middle_last;
        biased_value <= {middle_next, middle_slices};
    end

    // SHIFT AND SATURATE
    wire signed [41:0] biased_signed = biased_value;
    wire        [41:0] shifted = biased_signed >>> gain_shift;
    wire               in_range = (&shifted[41:15]) | ~(|shifted[41:15]);
    wire        [15:0] saturated = biased_value[41] ? 16'h8000 : 16'h7fff;
    wire        [18:0] result = {~in_range, biased_first, biased_last, in_range ? shifted[15:0] : saturated};

    // RESULT FIFO
    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [3:0]              fifo_count;
    reg  [3:0]              queue_count;    // rounding stages plus the FIFO
    reg                     skid_valid;
    wire [19*SLOTS-1:0]     entries;
    wire [18:0]             head = entries[19*read_pointer +: 19];
    wire                    pop = (fifo_count != 4'd0) & ~skid_valid;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [18:0] entry;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (biased_valid & (write_pointer == i[POINTER_BITS-1:0])),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= result;
            end

            assign entries[19*i +: 19] = entry;
        end

        for (i = DEPTH; i < SLOTS; i = i + 1) begin : g_spare
            assign entries[19*i +: 19] = 19'd0;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            fifo_count    <= 4'd0;
            queue_count   <= 4'd0;
        end else begin
            if (biased_valid) begin
                write_pointer <= (write_pointer == LAST_ENTRY[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            end
            fifo_count  <= fifo_count + {3'd0, biased_valid} - {3'd0, pop};
            queue_count <= queue_count + {3'd0, in_valid} - {3'd0, pop};
        end
    end

    assign in_room = (queue_count < DEPTH[3:0]);

    // SKID BUFFER AND OUTPUT REGISTER
    // The saturation flag travels with its sample, so that a sample is counted
    // only once it is taken on frow_.
    reg  [18:0] skid;
    reg         frow_saturated;
    wire        out_enable = ~frow_valid | frow_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid     <= 1'b0;
            frow_valid     <= 1'b0;
            frow_saturated <= 1'b0;
            frow_first     <= 1'b0;
            frow_last      <= 1'b0;
            frow_data      <= 16'd0;
        end else if (out_enable) begin
            skid_valid <= 1'b0;
            frow_valid <= skid_valid | pop;
            if (skid_valid) begin
                {frow_saturated, frow_first, frow_last, frow_data} <= skid;
            end else if (pop) begin
                {frow_saturated, frow_first, frow_last, frow_data} <= head;
            end
        end else if (pop) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!out_enable && pop) begin
            skid <= head;
        end
    end

    // SATURATION EVENT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated_sent <= 1'b0;
        end else begin
            saturated_sent <= frow_valid & frow_ready & frow_saturated;
        end
    end

    assign busy = (queue_count != 4'd0) | skid_valid | frow_valid;

endmodule
