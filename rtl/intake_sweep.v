// End fits, water-cylinder extension and cosine-weight sweep of one row buffer.
module intake_sweep (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        trunc_left,
    input  wire        trunc_right,
    input  wire [23:0] left_s0,
    input  wire [31:0] left_s1,
    input  wire [4:0]  left_count,
    input  wire [23:0] right_s0,
    input  wire [31:0] right_s1,
    input  wire [4:0]  right_count,
    input  wire [15:0] mu,
    input  wire [14:0] source_distance,
    input  wire [12:0] u0,
    input  wire [11:0] v0,
    input  wire [7:0]  row,

    output reg         math_start,
    output reg         math_divide,
    output reg  [31:0] math_numerator,
    output reg  [16:0] math_denominator,
    input  wire        math_busy,
    input  wire        math_done,
    input  wire [16:0] math_result,

    output reg         read_en,
    output reg  [8:0]  read_addr,
    input  wire [15:0] read_data,
    output reg         write_en,
    output reg  [8:0]  write_addr,
    output reg  [15:0] write_data,
    output reg         done
);

    // PHASES
    localparam PH_IDLE  = 3'd0;
    localparam PH_FIT   = 3'd1;
    localparam PH_EXT   = 3'd2;
    localparam PH_SWEEP = 3'd3;
    localparam PH_DONE  = 3'd4;

    // MAC JOBS
    localparam J_G    = 4'd0;          // C*S0 + D*S1
    localparam J_C    = 4'd1;          // A*S0 + B*S1
    localparam J_BIAS = 4'd2;          // rounding bias at bit 22
    localparam J_CORR = 4'd3;          // left edge moved to sample 0
    localparam J_K    = 4'd4;          // MU*MU + 32
    localparam J_EG   = 4'd5;          // E*G
    localparam J_R    = 4'd6;          // E*E + 2*E*G*d - K*d*d
    localparam J_Q    = 4'd7;          // DIST^2 + du^2 + dv^2
    localparam J_Y    = 4'd8;          // x*w + 2^14

    localparam M_IDLE  = 2'd0;
    localparam M_ISSUE = 2'd1;
    localparam M_WAIT  = 2'd2;

    localparam T_IDLE = 2'd0;
    localparam T_ROOT = 2'd1;
    localparam T_DIV  = 2'd2;
    localparam T_HOLD = 2'd3;

    reg [2:0] phase;
    reg [1:0] mac_state;
    reg [1:0] math_state;

    // DATAPATH CLOCK
    // The gate also opens on start, so the sweep state below is set up at
    // every row start. Its clock is off while reset is held, and a reset
    // that never falls inside the domain would otherwise leave it at its
    // power-up value.
    wire data_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      ((phase != PH_IDLE) | start),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // CLAMPS
    function [15:0] clamp_edge;
        input [41:0] value;
        begin
            if (value[41]) begin
                clamp_edge = 16'd0;
            end else if (|value[40:16]) begin
                clamp_edge = 16'hffff;
            end else begin
                clamp_edge = value[15:0];
            end
        end
    endfunction

    function [16:0] clamp_slope;
        input [41:0] value;
        begin
            if (value[41:16] == 26'd0 || value[41:16] == 26'h3ffffff) begin
                clamp_slope = value[16:0];
            end else if (value[41]) begin
                clamp_slope = 17'h10000;
            end else begin
                clamp_slope = 17'h0ffff;
            end
        end
    endfunction

    // FIT STEP AND SIDE
    // Steps 0 to 3 fit the right end (g, its bias, c, its bias) and steps 4
    // to 8 the left end, then step 9 forms K. The left end sums -C*S0 - D*S1,
    // whose rounding is -g exactly since rnd is odd, and step 8 adds
    // -g*(m0 - 1) at bit 22 of the biased c sum to move the edge to sample 0.
    reg  [3:0] fit_step;
    reg        extension_side;          // 0 left, 1 right
    reg        negative;                // sign of the sum ahead of its bias

    wire fit_left = fit_step >= 4'd4;
    wire side_left = (phase == PH_FIT) ? fit_left : ~extension_side;

    wire [23:0] side_s0    = side_left ? left_s0 : right_s0;
    wire [31:0] side_s1    = side_left ? left_s1 : right_s1;
    wire [4:0]  side_count = side_left ? left_count : right_count;

    wire signed [27:0] coef_a;
    wire signed [27:0] coef_b;
    wire signed [27:0] coef_c;
    wire signed [27:0] coef_d;

    intake_fit_table u_table (
        .count  (side_count),
        .coef_a (coef_a),
        .coef_b (coef_b),
        .coef_c (coef_c),
        .coef_d (coef_d)
    );

    // EDGE RESULTS
    reg [15:0] edge_left;
    reg [16:0] slope_left;
    reg [15:0] edge_right;
    reg [16:0] slope_right;
    reg [41:0] slope_neg;               // -g of the left end, unclamped
    reg [25:0] k_factor;                // 4*mu^2 in Q8.24
    reg [32:0] edge_slope;              // E*G of the end being extended

    wire [15:0] side_edge  = extension_side ? edge_right : edge_left;
    wire [16:0] side_slope = extension_side ? slope_right : slope_left;

    // EXTENSION COUNTERS
    reg        slope_ready;
    reg [6:0]  extension_distance;      // next d to evaluate, 1 to 65
    reg [12:0] extension_square;
    reg [6:0]  extension_written;

    wire extension_truncated = extension_side ? trunc_right : trunc_left;

    // SWEEP COUNTERS AND SLOTS
    // Q of the next address is formed while the math unit works on the
    // current one, and an address is weighted once its sample and its weight
    // are both in their slots.
    reg [9:0]  root_next;               // next address whose Q is formed
    reg [9:0]  read_next;
    reg [9:0]  weight_next;             // next address to weight and write
    reg [31:0] radicand;
    reg [8:0]  radicand_tag;
    reg        radicand_valid;
    reg [8:0]  math_tag;
    reg [15:0] sample;
    reg        sample_valid;
    reg        sample_pending;
    reg [2:0]  read_pipe;
    reg [15:0] weight;
    reg        weight_valid;
    reg        weight_zero;

    // JOB REQUEST
    reg       request;
    reg [3:0] request_job;
    reg [8:0] request_tag;

    always @(*) begin
        request     = 1'b0;
        request_job = J_G;
        request_tag = 9'd0;
        case (phase)
            PH_FIT: begin
                request = 1'b1;
                case (fit_step)
                    4'd0, 4'd4: request_job = J_G;
                    4'd2, 4'd6: request_job = J_C;
                    4'd8:       request_job = J_CORR;
                    4'd9:       request_job = J_K;
                    default:    request_job = J_BIAS;
                endcase
            end
            PH_EXT: begin
                if (extension_truncated & ~slope_ready) begin
                    request     = 1'b1;
                    request_job = J_EG;
                end else if (extension_truncated & (extension_distance != 7'd65) & ~radicand_valid) begin
                    request     = 1'b1;
                    request_job = J_R;
                    request_tag = extension_side ? 9'd447 + {2'd0, extension_distance} : 9'd64 - {2'd0, extension_distance};
                end
            end
            PH_SWEEP: begin
                if (weight_valid & sample_valid) begin
                    request     = 1'b1;
                    request_job = J_Y;
                    request_tag = weight_next[8:0];
                end else if (~radicand_valid & ~root_next[9]) begin
                    request     = 1'b1;
                    request_job = J_Q;
                    request_tag = root_next[8:0];
                end
            end
            default: begin
                request = 1'b0;
            end
        endcase
    end

    // MAC OPERANDS
    reg  [3:0] job;
    reg  [2:0] term;
    reg  [8:0] job_tag;

    reg        term_last;
    reg        term_negate;
    reg [1:0]  term_shift;
    reg [16:0] factor_a;
    reg [16:0] factor_b;

    wire [27:0] coef_first  = (job == J_G) ? coef_c : coef_a;
    wire [27:0] coef_second = (job == J_G) ? coef_d : coef_b;

    wire [13:0] delta_u = {1'b0, job_tag, 4'd0} - {1'b0, u0};
    wire [12:0] delta_v = {1'b0, row, 4'd0} - {1'b0, v0};
    wire [3:0]  run_less = left_count[3:0] - 4'd1;            // m0 - 1, 16 wraps to 15

    always @(*) begin
        term_last   = 1'b0;
        term_negate = 1'b0;
        term_shift  = 2'd0;
        factor_a    = 17'd0;
        factor_b    = 17'd0;
        case (job)
            J_G, J_C: begin
                term_negate = (job == J_G) & side_left;
                case (term)
                    3'd0: begin
                        factor_a = {1'b0, coef_first[15:0]};
                        factor_b = {1'b0, side_s0[15:0]};
                    end
                    3'd1: begin
                        factor_a   = {1'b0, coef_first[15:0]};
                        factor_b   = {9'd0, side_s0[23:16]};
                        term_shift = 2'd1;
                    end
                    3'd2: begin
                        factor_a   = {{5{coef_first[27]}}, coef_first[27:16]};
                        factor_b   = {1'b0, side_s0[15:0]};
                        term_shift = 2'd1;
                    end
                    3'd3: begin
                        factor_a   = {{5{coef_first[27]}}, coef_first[27:16]};
                        factor_b   = {9'd0, side_s0[23:16]};
                        term_shift = 2'd2;
                    end
                    3'd4: begin
                        factor_a = {1'b0, coef_second[15:0]};
                        factor_b = {1'b0, side_s1[15:0]};
                    end
                    3'd5: begin
                        factor_a   = {1'b0, coef_second[15:0]};
                        factor_b   = {1'b0, side_s1[31:16]};
                        term_shift = 2'd1;
                    end
                    3'd6: begin
                        factor_a   = {{5{coef_second[27]}}, coef_second[27:16]};
                        factor_b   = {1'b0, side_s1[15:0]};
                        term_shift = 2'd1;
                    end
                    default: begin
                        factor_a   = {{5{coef_second[27]}}, coef_second[27:16]};
                        factor_b   = {1'b0, side_s1[31:16]};
                        term_shift = 2'd2;
                        term_last  = 1'b1;
                    end
                endcase
            end
            J_BIAS: begin
                factor_b = 17'd1;
                if (term == 3'd0) begin
                    factor_a   = 17'd32;
                    term_shift = 2'd1;
                    term_last  = ~negative;
                end else begin
                    factor_a  = 17'h1ffff;
                    term_last = 1'b1;
                end
            end
            J_CORR: begin
                factor_b = {7'd0, run_less, 6'd0};
                case (term)
                    3'd0: begin
                        factor_a   = {1'b0, slope_neg[15:0]};
                        term_shift = 2'd1;
                    end
                    3'd1: begin
                        factor_a   = {1'b0, slope_neg[31:16]};
                        term_shift = 2'd2;
                    end
                    default: begin
                        factor_a   = {{7{slope_neg[41]}}, slope_neg[41:32]};
                        term_shift = 2'd3;
                        term_last  = 1'b1;
                    end
                endcase
            end
            J_K: begin
                if (term == 3'd0) begin
                    factor_a = {1'b0, mu};
                    factor_b = {1'b0, mu};
                end else begin
                    factor_a  = 17'd32;
                    factor_b  = 17'd1;
                    term_last = 1'b1;
                end
            end
            J_EG: begin
                factor_a  = {1'b0, side_edge};
                factor_b  = side_slope;
                term_last = 1'b1;
            end
            J_R: begin
                case (term)
                    3'd0: begin
                        factor_a = {1'b0, side_edge};
                        factor_b = {1'b0, side_edge};
                    end
                    3'd1: begin
                        factor_a = {1'b0, edge_slope[15:0]};
                        factor_b = {9'd0, extension_distance, 1'b0};
                    end
                    3'd2: begin
                        factor_a   = {1'b0, edge_slope[31:16]};
                        factor_b   = {9'd0, extension_distance, 1'b0};
                        term_shift = 2'd1;
                    end
                    3'd3: begin
                        factor_a   = {17{edge_slope[32]}};
                        factor_b   = {9'd0, extension_distance, 1'b0};
                        term_shift = 2'd2;
                    end
                    3'd4: begin
                        factor_a    = {1'b0, k_factor[15:0]};
                        factor_b    = {4'd0, extension_square};
                        term_negate = 1'b1;
                    end
                    default: begin
                        factor_a    = {7'd0, k_factor[25:16]};
                        factor_b    = {4'd0, extension_square};
                        term_shift  = 2'd1;
                        term_negate = 1'b1;
                        term_last   = 1'b1;
                    end
                endcase
            end
            J_Q: begin
                case (term)
                    3'd0: begin
                        factor_a = {2'd0, source_distance};
                        factor_b = {2'd0, source_distance};
                    end
                    3'd1: begin
                        factor_a = {{4{delta_v[12]}}, delta_v};
                        factor_b = {{4{delta_v[12]}}, delta_v};
                    end
                    default: begin
                        factor_a  = {{3{delta_u[13]}}, delta_u};
                        factor_b  = {{3{delta_u[13]}}, delta_u};
                        term_last = 1'b1;
                    end
                endcase
            end
            default: begin
                if (term == 3'd0) begin
                    factor_a = {1'b0, sample};
                    factor_b = {1'b0, weight};
                end else begin
                    factor_a  = 17'd16384;
                    factor_b  = 17'd1;
                    term_last = 1'b1;
                end
            end
        endcase
    end

    wire continues = (job == J_BIAS) | (job == J_CORR);
    wire issue     = mac_state == M_ISSUE;

    wire [63:0] acc;
    wire        mac_idle;

    intake_mac u_mac (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .issue    (issue),
        .clear    (issue & (term == 3'd0) & ~continues),
        .negate   (term_negate),
        .shift    (term_shift),
        .factor_a (factor_a),
        .factor_b (factor_b),
        .acc      (acc),
        .idle     (mac_idle)
    );

    wire finish = (mac_state == M_WAIT) & mac_idle;

    // RESULT FORMS
    wire [31:0] extension_radicand = acc[63] ? 32'd0 : ((|acc[62:32]) ? 32'hffffffff : acc[31:0]);
    wire [15:0] weighted           = (|acc[32:31]) ? 16'hffff : acc[30:15];
    wire [15:0] root_clamped       = math_result[16] ? 16'hffff : math_result[15:0];
    wire [15:0] weight_clamped     = (math_result[16] | (math_result[15] & (|math_result[14:0]))) ? 16'h8000
                                                                                                 : math_result[15:0];

    wire read_request = (phase == PH_SWEEP) & ~sample_valid & ~sample_pending & ~read_next[9];

    // MAC SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_state <= M_IDLE;
            job       <= J_G;
            term      <= 3'd0;
            job_tag   <= 9'd0;
        end else begin
            case (mac_state)
                M_IDLE: begin
                    term <= 3'd0;
                    if (request) begin
                        mac_state <= M_ISSUE;
                        job       <= request_job;
                        job_tag   <= request_tag;
                    end
                end
                M_ISSUE: begin
                    term <= term + 3'd1;
                    if (term_last) begin
                        mac_state <= M_WAIT;
                    end
                end
                default: begin
                    if (mac_idle) begin
                        mac_state <= M_IDLE;
                    end
                end
            endcase
        end
    end

    // PHASE SEQUENCE
    wire side_complete = (phase == PH_EXT) & (extension_written == 7'd64) & (math_state == T_IDLE) & (mac_state == M_IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          <= PH_IDLE;
            fit_step       <= 4'd0;
            extension_side <= 1'b0;
            done           <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                PH_IDLE: begin
                    extension_side <= 1'b0;
                    if (start) begin
                        fit_step <= trunc_right ? 4'd0 : 4'd4;
                        phase    <= (trunc_right | trunc_left) ? PH_FIT : PH_EXT;
                    end
                end
                PH_FIT: begin
                    if (finish) begin
                        if (fit_step == 4'd9) begin
                            phase <= PH_EXT;
                        end else if (fit_step == 4'd3 && !trunc_left) begin
                            fit_step <= 4'd9;
                        end else begin
                            fit_step <= fit_step + 4'd1;
                        end
                    end
                end
                PH_EXT: begin
                    if (side_complete) begin
                        extension_side <= 1'b1;
                        if (extension_side) begin
                            phase <= PH_SWEEP;
                        end
                    end
                end
                PH_SWEEP: begin
                    if (weight_next[9] & ~write_en) begin
                        phase <= PH_DONE;
                    end
                end
                default: begin
                    done  <= 1'b1;
                    phase <= PH_IDLE;
                end
            endcase
        end
    end

    // FIT AND EXTENSION RESULTS
    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative    <= 1'b0;
            edge_left   <= 16'd0;
            slope_left  <= 17'd0;
            edge_right  <= 16'd0;
            slope_right <= 17'd0;
            slope_neg   <= 42'd0;
            k_factor    <= 26'd0;
            edge_slope  <= 33'd0;
        end else begin
            if (mac_state == M_IDLE) begin
                negative <= acc[63];
            end
            if (finish) begin
                case (job)
                    J_BIAS: begin
                        if (fit_step == 4'd1) begin
                            slope_right <= clamp_slope(acc[63:22]);
                        end
                        if (fit_step == 4'd3) begin
                            edge_right <= clamp_edge(acc[63:22]);
                        end
                        if (fit_step == 4'd5) begin
                            slope_neg  <= acc[63:22];
                            slope_left <= clamp_slope(acc[63:22]);
                        end
                    end
                    J_CORR: begin
                        edge_left <= clamp_edge(acc[63:22]);
                    end
                    J_K: begin
                        k_factor <= acc[31:6];
                    end
                    J_EG: begin
                        edge_slope <= acc[32:0];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // EXTENSION AND SWEEP STATE
    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_ready        <= 1'b0;
            extension_distance <= 7'd1;
            extension_square   <= 13'd1;
            extension_written  <= 7'd0;
            root_next          <= 10'd0;
            read_next          <= 10'd0;
            weight_next        <= 10'd0;
            radicand           <= 32'd0;
            radicand_tag       <= 9'd0;
            radicand_valid     <= 1'b0;
            math_state         <= T_IDLE;
            math_tag           <= 9'd0;
            sample             <= 16'd0;
            sample_valid       <= 1'b0;
            sample_pending     <= 1'b0;
            read_pipe          <= 3'd0;
            weight             <= 16'd0;
            weight_valid       <= 1'b0;
            weight_zero        <= 1'b0;
        end else if (phase == PH_IDLE) begin
            // row start
            slope_ready        <= 1'b0;
            extension_distance <= 7'd1;
            extension_square   <= 13'd1;
            extension_written  <= 7'd0;
            root_next          <= 10'd0;
            read_next          <= 10'd0;
            weight_next        <= 10'd0;
            radicand_valid     <= 1'b0;
            math_state         <= T_IDLE;
            sample_valid       <= 1'b0;
            sample_pending     <= 1'b0;
            read_pipe          <= 3'd0;
            weight_valid       <= 1'b0;
        end else begin
            // end changes
            if (side_complete) begin
                slope_ready        <= 1'b0;
                extension_distance <= 7'd1;
                extension_square   <= 13'd1;
                extension_written  <= 7'd0;
            end

            // radicand producer
            if (finish & (job == J_EG)) begin
                slope_ready <= 1'b1;
            end
            if (finish & (job == J_R)) begin
                radicand           <= extension_radicand;
                radicand_tag       <= job_tag;
                radicand_valid     <= 1'b1;
                extension_distance <= extension_distance + 7'd1;
                extension_square   <= extension_square + {5'd0, extension_distance, 1'b1};
            end
            if (finish & (job == J_Q)) begin
                radicand       <= acc[31:0];
                radicand_tag   <= job_tag;
                radicand_valid <= 1'b1;
                root_next      <= root_next + 10'd1;
            end

            // zero extension
            if ((phase == PH_EXT) & ~extension_truncated & (extension_written != 7'd64)) begin
                extension_written <= extension_written + 7'd1;
            end

            // math sequence
            case (math_state)
                T_IDLE: begin
                    if (math_start) begin
                        radicand_valid <= 1'b0;
                        math_tag       <= radicand_tag;
                        math_state     <= T_ROOT;
                    end
                end
                T_ROOT: begin
                    if (math_done) begin
                        if (phase == PH_EXT) begin
                            extension_written <= extension_written + 7'd1;
                            math_state        <= T_IDLE;
                        end else if (math_result == 17'd0) begin
                            weight_zero <= 1'b1;
                            math_state  <= T_HOLD;
                        end else begin
                            weight_zero <= 1'b0;
                            math_state  <= T_DIV;
                        end
                    end
                end
                T_DIV: begin
                    if (math_done) begin
                        if (weight_valid) begin
                            math_state <= T_HOLD;
                        end else begin
                            weight       <= weight_clamped;
                            weight_valid <= 1'b1;
                            math_state   <= T_IDLE;
                        end
                    end
                end
                default: begin
                    if (!weight_valid) begin
                        weight       <= weight_zero ? 16'd0 : weight_clamped;
                        weight_valid <= 1'b1;
                        math_state   <= T_IDLE;
                    end
                end
            endcase

            // sample reads
            read_pipe <= {read_pipe[1:0], 1'b0};
            if (read_request) begin
                read_pipe      <= {read_pipe[1:0], 1'b1};
                sample_pending <= 1'b1;
                read_next      <= read_next + 10'd1;
            end
            if (read_pipe[2]) begin
                sample         <= read_data;
                sample_valid   <= 1'b1;
                sample_pending <= 1'b0;
            end

            // weighting
            if (issue & (job == J_Y) & (term == 3'd0)) begin
                sample_valid <= 1'b0;
                weight_valid <= 1'b0;
            end
            if (finish & (job == J_Y)) begin
                weight_next <= weight_next + 10'd1;
            end
        end
    end

    // MATH UNIT REQUESTS
    // s >= DIST because Q >= DIST^2, so DIST*2^15/s stays below 2^16 as the
    // divider needs.
    always @(*) begin
        math_start       = 1'b0;
        math_divide      = 1'b0;
        math_numerator   = radicand;
        math_denominator = 17'd0;
        if (math_state == T_IDLE) begin
            math_start = radicand_valid & ((phase == PH_EXT) | (phase == PH_SWEEP)) & ~math_busy;
        end else if (math_state == T_ROOT) begin
            math_start       = math_done & (phase == PH_SWEEP) & (math_result != 17'd0);
            math_divide      = 1'b1;
            math_numerator   = {2'd0, source_distance, 15'd0};
            math_denominator = math_result;
        end
    end

    // BUFFER PORTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en    <= 1'b0;
            read_addr  <= 9'd0;
            write_en   <= 1'b0;
            write_addr <= 9'd0;
            write_data <= 16'd0;
        end else begin
            read_en  <= read_request;
            write_en <= 1'b0;
            if (read_request) begin
                read_addr <= read_next[8:0];
            end
            if ((phase == PH_EXT) & ~extension_truncated & (extension_written != 7'd64)) begin
                write_en   <= 1'b1;
                write_addr <= extension_side ? 9'd448 + {2'd0, extension_written} : {2'd0, extension_written};
                write_data <= 16'd0;
            end else if ((math_state == T_ROOT) & math_done & (phase == PH_EXT)) begin
                write_en   <= 1'b1;
                write_addr <= math_tag;
                write_data <= root_clamped;
            end else if (finish & (job == J_Y)) begin
                write_en   <= 1'b1;
                write_addr <= job_tag;
                write_data <= weighted;
            end
        end
    end

endmodule
