module tx_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fifo_empty,
    input  logic [16:0] fifo_rdata,
    input  logic [11:0] cfg_n,
    input  logic [11:0] cfg_hdr_prefix,
    input  logic [3:0]  cfg_hdr_count,
    input  logic [11:0] cfg_lead_prefix,
    input  logic [3:0]  cfg_lead_count,
    input  logic [11:0] cfg_pay_prefix,
    input  logic [8:0]  cfg_r,
    input  logic [15:0] cfg_win_step,
    input  logic        abort,
    output logic        txbuf0_en0,
    output logic        txbuf0_we0,
    output logic [8:0]  txbuf0_addr0,
    output logic [31:0] txbuf0_wdata0,
    input  logic [31:0] txbuf0_rdata0,
    output logic        txbuf0_en1,
    output logic [8:0]  txbuf0_addr1,
    input  logic [31:0] txbuf0_rdata1,
    output logic        txbuf1_en0,
    output logic        txbuf1_we0,
    output logic [8:0]  txbuf1_addr0,
    output logic [31:0] txbuf1_wdata0,
    input  logic [31:0] txbuf1_rdata0,
    output logic        txbuf1_en1,
    output logic [8:0]  txbuf1_addr1,
    input  logic [31:0] txbuf1_rdata1,
    output logic        txbuf2_en0,
    output logic        txbuf2_we0,
    output logic [8:0]  txbuf2_addr0,
    output logic [31:0] txbuf2_wdata0,
    input  logic [31:0] txbuf2_rdata0,
    output logic        txbuf2_en1,
    output logic [8:0]  txbuf2_addr1,
    input  logic [31:0] txbuf2_rdata1,
    output logic        txbuf3_en0,
    output logic        txbuf3_we0,
    output logic [8:0]  txbuf3_addr0,
    output logic [31:0] txbuf3_wdata0,
    input  logic [31:0] txbuf3_rdata0,
    output logic        txbuf3_en1,
    output logic [8:0]  txbuf3_addr1,
    input  logic [31:0] txbuf3_rdata1,
    output logic        fifo_rd,
    output logic [11:0] sample,
    output logic        tx_frame,
    output logic        end_pulse,
    output logic        underrun_pulse
);

// samples a read engine may hold or have in flight
localparam int DEPTH = 16;
// cycles from the start decision of a symbol to its first output sample
localparam int LEAD = 24;
// the largest legal overlap, kept readable at the end of each symbol for the next overlap
localparam int MAX_OVERLAP = 372;
// pop to sample register: window inputs, carry-save rows, scaled sum, saturated sample
localparam int OUTPUT_DELAY = 4;
localparam int WIDTH = 26;
localparam int DIGITS = 6;
localparam int ROWS = 2 * (DIGITS + 1) + 1;
localparam int LEVELS = 6;

localparam logic [1:0] IDLE = 2'd0;
localparam logic [1:0] START = 2'd1;
localparam logic [1:0] SYMBOL = 2'd2;
localparam logic [1:0] TAIL = 2'd3;

// settings come from the register file across the die, so they are registered here first
logic [11:0] symbol_n;
logic [8:0]  overlap_setting;
logic [15:0] step_setting;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        symbol_n <= 12'd0;
        overlap_setting <= 9'd0;
        step_setting <= 16'd0;
    end else begin
        symbol_n <= cfg_n;
        overlap_setting <= cfg_r;
        step_setting <= cfg_win_step;
    end
end

// sram ports by bank
logic [3:0]  bank_write;
logic [8:0]  write_address;
logic [31:0] write_word;
logic [3:0]  bank_read;
logic [8:0]  read_address;
logic [31:0] read_data [4];

assign txbuf0_en0 = bank_write[0];
assign txbuf0_we0 = bank_write[0];
assign txbuf0_addr0 = write_address;
assign txbuf0_wdata0 = write_word;
assign txbuf0_en1 = bank_read[0];
assign txbuf0_addr1 = read_address;
assign txbuf1_en0 = bank_write[1];
assign txbuf1_we0 = bank_write[1];
assign txbuf1_addr0 = write_address;
assign txbuf1_wdata0 = write_word;
assign txbuf1_en1 = bank_read[1];
assign txbuf1_addr1 = read_address;
assign txbuf2_en0 = bank_write[2];
assign txbuf2_we0 = bank_write[2];
assign txbuf2_addr0 = write_address;
assign txbuf2_wdata0 = write_word;
assign txbuf2_en1 = bank_read[2];
assign txbuf2_addr1 = read_address;
assign txbuf3_en0 = bank_write[3];
assign txbuf3_we0 = bank_write[3];
assign txbuf3_addr0 = write_address;
assign txbuf3_wdata0 = write_word;
assign txbuf3_en1 = bank_read[3];
assign txbuf3_addr1 = read_address;
assign read_data[0] = txbuf0_rdata1;
assign read_data[1] = txbuf1_rdata1;
assign read_data[2] = txbuf2_rdata1;
assign read_data[3] = txbuf3_rdata1;

// ring writes, one word write per sample so that a symbol ending in a lower half is complete at once
logic [12:0] write_position;
logic [12:0] held;
logic [11:0] free_word;
logic [11:0] write_distance;
logic        write_space;
logic        read_valid;
logic [12:0] read_position;
logic        write_collision;
logic        write_now;

assign write_distance = 12'((write_position + 13'd1) >> 1) - free_word;
// the port-0 rewrite of a half-filled word must not meet a port-1 read of that word at the macro
assign write_collision = read_valid && read_position[11:1] == write_position[11:1];
assign write_now = !fifo_empty && write_space && !write_collision && !abort;
assign fifo_rd = write_now;
assign write_address = write_position[9:1];
// tx_last rides in bit 12 or 28 beside its sample
assign write_word = write_position[0] ? {3'd0, fifo_rdata[16], fifo_rdata[11:0], 3'd0, held} : {19'd0, fifo_rdata[16], fifo_rdata[11:0]};

always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
        bank_write[bank] = write_now && write_position[11:10] == 2'(bank);
    end
end

// space is checked a cycle ahead for the next position, which is safe as the free end never moves back
always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_space <= 1'b0;
    end else begin
        write_space <= !abort && !write_distance[11];
    end
end

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_position <= 13'd0;
        held <= 13'd0;
    end else if (abort) begin
        write_position <= 13'd0;
    end else if (write_now) begin
        write_position <= write_position + 13'd1;
        if (!write_position[0]) begin
            held <= {fifo_rdata[16], fifo_rdata[11:0]};
        end
    end
end

// sequencer state, declared ahead of the read engines
logic [1:0]  state;
logic [11:0] prefix;
logic        current;
logic        overlap_previous;
logic [12:0] remaining;
logic [8:0]  window_left;
logic [8:0]  overlap;
logic [15:0] step;
logic [15:0] phase;
logic        frame_ends;
logic [12:0] next_base;
logic [12:0] next_length;
logic [8:0]  next_overlap;
logic [15:0] next_step;
logic        decide;
logic        start_symbol;
logic        continue_frame;
logic        engine_for_next;
logic        symbol_complete;
logic [12:0] available;
logic [12:0] symbol_length;
logic [1:0]  pop;
logic [1:0]  release_engine;

// symbol setup: prefix start (-P) mod N by restoring division, five steps as N >= 128 and P < 4096
logic        setup_active;
logic        setup_engine;
logic [2:0]  setup_steps;
logic [11:0] setup_remainder;
logic [15:0] setup_divisor;
logic [16:0] setup_trial;
logic [11:0] setup_length;

assign setup_trial = {5'd0, setup_remainder} - {1'b0, setup_divisor};

// read engines, one per symbol in flight; the older one reads the tail while the newer one starts.
// the first read of each symbol fetches its sample N-1 for the tx_last flag, which the decision on the
// next symbol needs long before the body read gets there
logic        busy [2];
logic        ready [2];
logic        peek_pending [2];
logic        last_flag [2];
logic [12:0] base [2];
logic [11:0] length [2];
logic [11:0] read_index [2];
logic [11:0] to_wrap [2];
logic [12:0] left [2];
logic        tail_part [2];
logic        tail_set [2];
logic [11:0] tail_index [2];
logic [8:0]  tail_length [2];
logic [12:0] kept_index [2];
logic [4:0]  credit [2];
logic        newest;

logic [12:0] data_position [2];
logic [12:0] peek_position [2];
logic        data_want [2];
logic        want [2];
logic        pair_read [2];
logic        granted [2];
logic        grant_engine;
logic        last_grant;
logic        tail_load [2];

always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
        data_position[engine] = base[engine] + {1'b0, read_index[engine]};
        peek_position[engine] = base[engine] + {1'b0, length[engine]} - 13'd1;
        data_want[engine] = busy[engine] && ready[engine] && left[engine] != 13'd0 && credit[engine] <= 5'(DEPTH - 2);
        want[engine] = (busy[engine] && peek_pending[engine]) || data_want[engine];
        pair_read[engine] = !data_position[engine][0] && to_wrap[engine][11:1] != 11'd0 && left[engine][12:1] != 12'd0;
        tail_load[engine] = busy[engine] && ready[engine] && !tail_part[engine] && left[engine] == 13'd0 && tail_set[engine];
    end
end

assign grant_engine = (want[0] && want[1]) ? !last_grant : want[1];

always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
        granted[engine] = want[engine] && grant_engine == 1'(engine);
    end
end

// read request, presented to the wrappers from flops
logic        read_peek;
logic        read_engine;
logic        read_pair;

assign read_address = read_position[9:1];

always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
        bank_read[bank] = read_valid && read_position[11:10] == 2'(bank);
    end
end

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_valid <= 1'b0;
        read_position <= 13'd0;
        read_peek <= 1'b0;
        read_engine <= 1'b0;
        read_pair <= 1'b0;
        last_grant <= 1'b0;
    end else if (abort) begin
        read_valid <= 1'b0;
    end else begin
        read_valid <= want[0] || want[1];
        read_engine <= grant_engine;
        if (want[0] || want[1]) begin
            last_grant <= grant_engine;
        end
        if (peek_pending[grant_engine] && busy[grant_engine]) begin
            read_position <= peek_position[grant_engine];
            read_peek <= 1'b1;
            read_pair <= 1'b0;
        end else begin
            read_position <= data_position[grant_engine];
            read_peek <= 1'b0;
            read_pair <= pair_read[grant_engine];
        end
    end
end

// request tags until the read data is valid, three cycles after the request
logic [2:0] tag_valid;
logic [2:0] tag_peek;
logic [2:0] tag_engine;
logic [2:0] tag_pair;
logic [2:0] tag_upper;
logic [1:0] tag_bank [3];

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        tag_valid <= 3'd0;
        tag_peek <= 3'd0;
        tag_engine <= 3'd0;
        tag_pair <= 3'd0;
        tag_upper <= 3'd0;
        for (int stage = 0; stage < 3; stage++) begin
            tag_bank[stage] <= 2'd0;
        end
    end else begin
        tag_valid <= abort ? 3'd0 : {tag_valid[1:0], read_valid};
        tag_peek <= {tag_peek[1:0], read_peek};
        tag_engine <= {tag_engine[1:0], read_engine};
        tag_pair <= {tag_pair[1:0], read_pair};
        tag_upper <= {tag_upper[1:0], read_position[0]};
        tag_bank[0] <= read_position[11:10];
        tag_bank[1] <= tag_bank[0];
        tag_bank[2] <= tag_bank[1];
    end
end

// returned word
logic [31:0] returned;
logic        returned_last;
logic [1:0]  push;
logic [1:0]  push_pair;

assign returned = read_data[tag_bank[2]];
assign returned_last = tag_upper[2] ? returned[28] : returned[12];

always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
        push[engine] = tag_valid[2] && !tag_peek[2] && tag_engine[2] == 1'(engine);
        push_pair[engine] = push[engine] && tag_pair[2];
    end
end

// sample buffers
logic [11:0] buffer [2][DEPTH];
logic [4:0]  buffer_write [2];
logic [4:0]  buffer_read [2];
logic [11:0] head [2];

always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
        head[engine] = buffer[engine][buffer_read[engine][3:0]];
    end
end

always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
        if (push[engine]) begin
            buffer[engine][buffer_write[engine][3:0]] <= tag_upper[2] ? returned[27:16] : returned[11:0];
        end
        if (push_pair[engine]) begin
            buffer[engine][4'(buffer_write[engine][3:0] + 4'd1)] <= returned[27:16];
        end
    end
end

// engine state
always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        for (int engine = 0; engine < 2; engine++) begin
            busy[engine] <= 1'b0;
            ready[engine] <= 1'b0;
            peek_pending[engine] <= 1'b0;
            last_flag[engine] <= 1'b0;
            base[engine] <= 13'd0;
            length[engine] <= 12'd0;
            read_index[engine] <= 12'd0;
            to_wrap[engine] <= 12'd0;
            left[engine] <= 13'd0;
            tail_part[engine] <= 1'b0;
            tail_set[engine] <= 1'b0;
            tail_index[engine] <= 12'd0;
            tail_length[engine] <= 9'd0;
            kept_index[engine] <= 13'd0;
            credit[engine] <= 5'd0;
            buffer_write[engine] <= 5'd0;
            buffer_read[engine] <= 5'd0;
        end
        newest <= 1'b0;
    end else if (abort) begin
        for (int engine = 0; engine < 2; engine++) begin
            busy[engine] <= 1'b0;
            ready[engine] <= 1'b0;
            peek_pending[engine] <= 1'b0;
            tail_set[engine] <= 1'b0;
            credit[engine] <= 5'd0;
            buffer_write[engine] <= 5'd0;
            buffer_read[engine] <= 5'd0;
        end
    end else begin
        for (int engine = 0; engine < 2; engine++) begin
            if (start_symbol && engine_for_next == 1'(engine)) begin
                busy[engine] <= 1'b1;
                ready[engine] <= 1'b0;
                peek_pending[engine] <= 1'b1;
                last_flag[engine] <= 1'b0;
                base[engine] <= next_base;
                length[engine] <= symbol_n;
                kept_index[engine] <= (symbol_n > 12'(MAX_OVERLAP)) ? {1'b0, symbol_n - 12'(MAX_OVERLAP)} : 13'd0;
                left[engine] <= symbol_length;
                tail_part[engine] <= 1'b0;
                tail_set[engine] <= 1'b0;
                credit[engine] <= 5'd0;
                buffer_write[engine] <= 5'd0;
                buffer_read[engine] <= 5'd0;
            end else begin
                if (release_engine[engine]) begin
                    busy[engine] <= 1'b0;
                end

                // prefix start once the division has finished
                if (setup_active && setup_engine == 1'(engine) && setup_steps == 3'd0) begin
                    ready[engine] <= 1'b1;
                    read_index[engine] <= (setup_remainder == 12'd0) ? 12'd0 : setup_length - setup_remainder;
                    to_wrap[engine] <= (setup_remainder == 12'd0) ? setup_length : setup_remainder;
                end

                // tail of this symbol, fixed by the decision on the next one
                if (decide && state == SYMBOL && current == 1'(engine)) begin
                    tail_set[engine] <= 1'b1;
                    if (continue_frame) begin
                        tail_index[engine] <= length[engine] - {3'd0, overlap_setting};
                        tail_length[engine] <= overlap_setting;
                    end else begin
                        tail_index[engine] <= length[engine] - {3'd0, overlap};
                        tail_length[engine] <= overlap;
                    end
                end

                if (granted[engine] && peek_pending[engine]) begin
                    peek_pending[engine] <= 1'b0;
                end else if (granted[engine]) begin
                    if (pair_read[engine]) begin
                        left[engine] <= left[engine] - 13'd2;
                    end else begin
                        left[engine] <= left[engine] - 13'd1;
                    end
                    if (!tail_part[engine] && to_wrap[engine] == (pair_read[engine] ? 12'd2 : 12'd1)) begin
                        read_index[engine] <= 12'd0;
                        to_wrap[engine] <= length[engine];
                    end else begin
                        read_index[engine] <= read_index[engine] + (pair_read[engine] ? 12'd2 : 12'd1);
                        to_wrap[engine] <= to_wrap[engine] - (pair_read[engine] ? 12'd2 : 12'd1);
                    end
                end else if (tail_load[engine]) begin
                    tail_part[engine] <= 1'b1;
                    read_index[engine] <= tail_index[engine];
                    to_wrap[engine] <= {3'd0, tail_length[engine]};
                    left[engine] <= {4'd0, tail_length[engine]};
                end

                if (tag_valid[2] && tag_peek[2] && tag_engine[2] == 1'(engine)) begin
                    last_flag[engine] <= returned_last;
                end

                credit[engine] <= credit[engine] + ((granted[engine] && !peek_pending[engine]) ? (pair_read[engine] ? 5'd2 : 5'd1) : 5'd0) - (pop[engine] ? 5'd1 : 5'd0);
                buffer_write[engine] <= buffer_write[engine] + (push_pair[engine] ? 5'd2 : (push[engine] ? 5'd1 : 5'd0));
                if (pop[engine]) begin
                    buffer_read[engine] <= buffer_read[engine] + 5'd1;
                end
            end
        end
        if (start_symbol) begin
            newest <= engine_for_next;
        end
    end
end

// division for the prefix start
always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        setup_active <= 1'b0;
        setup_engine <= 1'b0;
        setup_steps <= 3'd0;
        setup_remainder <= 12'd0;
        setup_divisor <= 16'd0;
        setup_length <= 12'd0;
    end else if (abort) begin
        setup_active <= 1'b0;
    end else if (start_symbol) begin
        setup_active <= 1'b1;
        setup_engine <= engine_for_next;
        setup_steps <= 3'd5;
        setup_remainder <= prefix;
        setup_divisor <= {symbol_n, 4'd0};
        setup_length <= symbol_n;
    end else if (setup_active) begin
        if (setup_steps == 3'd0) begin
            setup_active <= 1'b0;
        end else begin
            setup_steps <= setup_steps - 3'd1;
            setup_divisor <= {1'b0, setup_divisor[15:1]};
            if (!setup_trial[16]) begin
                setup_remainder <= setup_trial[11:0];
            end
        end
    end
end

// free ring space ends at the oldest position still to be read; the last MAX_OVERLAP samples of a
// symbol stay until its engine is released, because a larger next overlap reads back into them.
// the free end lags two cycles, which only delays writes
logic        oldest;
logic        final_pass;
logic [12:0] free_index;
logic [12:0] free_index_q;
logic [12:0] free_base;

assign oldest = (busy[0] && busy[1]) ? !newest : busy[1];
assign final_pass = left[oldest] <= {1'b0, to_wrap[oldest]};

always_comb begin
    if (!busy[oldest] || !ready[oldest]) begin
        free_index = 13'd0;
    end else if (tail_part[oldest] || (final_pass && {1'b0, read_index[oldest]} > kept_index[oldest])) begin
        free_index = kept_index[oldest];
    end else if (final_pass) begin
        free_index = {1'b0, read_index[oldest]};
    end else begin
        free_index = 13'd0;
    end
end

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        free_index_q <= 13'd0;
        free_base <= 13'd0;
        free_word <= 12'd0;
    end else if (abort) begin
        free_index_q <= 13'd0;
        free_base <= 13'd0;
        free_word <= 12'd0;
    end else begin
        free_index_q <= free_index;
        free_base <= busy[oldest] ? base[oldest] : next_base;
        free_word <= 12'(({1'b0, free_base} + {1'b0, free_index_q}) >> 1);
    end
end

// symbol sequencer
assign available = write_position - next_base;
assign symbol_length = {1'b0, prefix} + {1'b0, symbol_n} - {4'd0, overlap_setting};

// the ring check is one cycle old like symbol_n, so it is dropped whenever the ring or the next base changes
always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        symbol_complete <= 1'b0;
    end else begin
        symbol_complete <= !abort && !start_symbol && available >= {1'b0, cfg_n};
    end
end

assign decide = (state == SYMBOL && remaining == 13'(LEAD)) || (state == IDLE && symbol_complete && !busy[0] && !busy[1] && !setup_active);
assign continue_frame = state == SYMBOL && !last_flag[current] && symbol_complete && !busy[!current];
assign start_symbol = decide && !abort && (state == IDLE || continue_frame);
assign engine_for_next = !current;

logic frame_start;
logic frame_end;
logic underrun;
logic in_window;

assign frame_start = decide && !abort && state == IDLE;
assign underrun = decide && !abort && state == SYMBOL && !last_flag[current] && !continue_frame;
assign in_window = window_left != 9'd0;
assign frame_end = !abort && ((state == TAIL && remaining == 13'd1) || (state == SYMBOL && remaining == 13'd1 && frame_ends && overlap == 9'd0));

// prefix schedule
logic [11:0] header_prefix;
logic [3:0]  header_left;
logic [11:0] lead_prefix;
logic [3:0]  lead_left;
logic [11:0] payload_prefix;

// The schedule follows the settings between frames and holds from the frame start, with the two counts
// running down at each symbol start. It also loads in the last cycle of a frame, because the next frame
// can start in the first idle cycle.
always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        header_prefix <= 12'd0;
        header_left <= 4'd0;
        lead_prefix <= 12'd0;
        lead_left <= 4'd0;
        payload_prefix <= 12'd0;
    end else if (start_symbol) begin
        if (header_left != 4'd0) begin
            header_left <= header_left - 4'd1;
        end else if (lead_left != 4'd0) begin
            lead_left <= lead_left - 4'd1;
        end
    end else if (state == IDLE || frame_end) begin
        header_prefix <= cfg_hdr_prefix;
        header_left <= cfg_hdr_count;
        lead_prefix <= cfg_lead_prefix;
        lead_left <= cfg_lead_count;
        payload_prefix <= cfg_pay_prefix;
    end
end

always_comb begin
    if (header_left != 4'd0) begin
        prefix = header_prefix;
    end else if (lead_left != 4'd0) begin
        prefix = lead_prefix;
    end else begin
        prefix = payload_prefix;
    end
end

always_comb begin
    pop = 2'b00;
    release_engine = 2'b00;
    if (state == SYMBOL) begin
        pop[current] = 1'b1;
        if (in_window && overlap_previous) begin
            pop[!current] = 1'b1;
        end
        if (overlap_previous && window_left == 9'd1) begin
            release_engine[!current] = 1'b1;
        end
        if (remaining == 13'd1 && !frame_ends && next_overlap == 9'd0) begin
            release_engine[current] = 1'b1;
        end
        if (remaining == 13'd1 && frame_ends && overlap == 9'd0) begin
            release_engine[current] = 1'b1;
        end
    end else if (state == TAIL) begin
        pop[current] = 1'b1;
        if (remaining == 13'd1) begin
            release_engine[current] = 1'b1;
        end
    end
end

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        current <= 1'b0;
        overlap_previous <= 1'b0;
        remaining <= 13'd0;
        window_left <= 9'd0;
        overlap <= 9'd0;
        step <= 16'd0;
        phase <= 16'd0;
        frame_ends <= 1'b0;
        next_base <= 13'd0;
        next_length <= 13'd0;
        next_overlap <= 9'd0;
        next_step <= 16'd0;
    end else if (abort) begin
        state <= IDLE;
        overlap_previous <= 1'b0;
        window_left <= 9'd0;
        frame_ends <= 1'b0;
        next_base <= 13'd0;
    end else begin
        if (start_symbol) begin
            next_base <= next_base + {1'b0, symbol_n};
            next_length <= symbol_length;
            next_overlap <= overlap_setting;
            next_step <= step_setting;
        end
        if (decide && state == SYMBOL) begin
            frame_ends <= !continue_frame;
        end

        if (in_window) begin
            window_left <= window_left - 9'd1;
            phase <= phase + step;
        end

        case (state)
            IDLE: begin
                if (frame_start) begin
                    state <= START;
                    remaining <= 13'(LEAD - 1);
                    current <= engine_for_next;
                end
            end
            START: begin
                if (remaining == 13'd1) begin
                    state <= SYMBOL;
                    frame_ends <= 1'b1;
                    overlap_previous <= 1'b0;
                    remaining <= next_length;
                    window_left <= next_overlap;
                    overlap <= next_overlap;
                    step <= next_step;
                    phase <= {1'b0, next_step[15:1]};
                end else begin
                    remaining <= remaining - 13'd1;
                end
            end
            SYMBOL: begin
                if (remaining != 13'd1) begin
                    remaining <= remaining - 13'd1;
                end else if (!frame_ends) begin
                    frame_ends <= 1'b1;
                    current <= !current;
                    overlap_previous <= next_overlap != 9'd0;
                    remaining <= next_length;
                    window_left <= next_overlap;
                    overlap <= next_overlap;
                    step <= next_step;
                    phase <= {1'b0, next_step[15:1]};
                end else if (overlap != 9'd0) begin
                    state <= TAIL;
                    remaining <= {4'd0, overlap};
                    window_left <= overlap;
                    phase <= {1'b0, step[15:1]};
                end else begin
                    state <= IDLE;
                end
            end
            default: begin
                if (remaining != 13'd1) begin
                    remaining <= remaining - 13'd1;
                end else begin
                    state <= IDLE;
                end
            end
        endcase
    end
end

// window lookups and multiplier inputs
logic [6:0]  window_index;
logic [11:0] window_up;
logic [11:0] window_down;
logic [11:0] up_sample;
logic [12:0] up_weight;
logic [11:0] down_sample;
logic [11:0] down_weight;

assign window_index = phase[15:9];

tx_window_rom u_window_up (
    .index(window_index),
    .value(window_up)
);

tx_window_rom u_window_down (
    .index(~window_index),
    .value(window_down)
);

always_comb begin
    up_sample = 12'd0;
    up_weight = 13'd0;
    down_sample = 12'd0;
    down_weight = 12'd0;
    if (state == SYMBOL) begin
        up_sample = head[current];
        up_weight = in_window ? {1'b0, window_up} : 13'd4096;
        if (in_window && overlap_previous) begin
            down_sample = head[!current];
            down_weight = window_down;
        end
    end else if (state == TAIL) begin
        down_sample = head[current];
        down_weight = window_down;
    end
end

logic [11:0] up_sample_q;
logic [12:0] up_weight_q;
logic [11:0] down_sample_q;
logic [12:0] down_weight_q;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        up_sample_q <= 12'd0;
        up_weight_q <= 13'd0;
        down_sample_q <= 12'd0;
        down_weight_q <= 13'd0;
    end else if (abort) begin
        up_sample_q <= 12'd0;
        up_weight_q <= 13'd0;
        down_sample_q <= 12'd0;
        down_weight_q <= 13'd0;
    end else begin
        up_sample_q <= up_sample;
        up_weight_q <= up_weight;
        down_sample_q <= down_sample;
        down_weight_q <= {1'b0, down_weight};
    end
end

// products by radix-4 booth digits of the samples, summed in carry-save form
function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
        count = count - count / 3;
    end
    return count;
endfunction

// sign bits of the partial products are inverted, so each row carries -2^14 that is returned here
// together with the rounding constant (0.5 at the output lsb)
function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = WIDTH'(2048);
    for (int product = 0; product < 2; product++) begin
        for (int digit = 0; digit < DIGITS; digit++) begin
            value = value - (WIDTH'(1) << (14 + 2 * digit));
        end
    end
    return value;
endfunction

logic [WIDTH-1:0] partial [ROWS];

for (genvar product = 0; product < 2; product++) begin : multiplier
    logic [12:0] recoded;
    logic [12:0] weight;
    logic [DIGITS-1:0] negative;

    assign recoded = (product == 0) ? {up_sample_q, 1'b0} : {down_sample_q, 1'b0};
    assign weight = (product == 0) ? up_weight_q : down_weight_q;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_row
        logic [2:0]  bits;
        logic        one;
        logic        two;
        logic [13:0] magnitude;
        logic [14:0] signed_row;

        assign bits = recoded[2 * digit +: 3];
        assign one = bits[1] ^ bits[0];
        assign two = (bits == 3'b100) || (bits == 3'b011);
        assign negative[digit] = bits[2];
        assign magnitude = one ? {1'b0, weight} : (two ? {weight, 1'b0} : 14'd0);
        assign signed_row = {1'b0, magnitude} ^ {15{bits[2]}};
        assign partial[product * (DIGITS + 1) + digit] = WIDTH'({~signed_row[14], signed_row[13:0]}) << (2 * digit);
    end

    // the +1 of every negated row
    logic [WIDTH-1:0] increments;

    always_comb begin
        increments = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            increments[2 * digit] = negative[digit];
        end
    end

    assign partial[product * (DIGITS + 1) + DIGITS] = increments;
end

assign partial[ROWS - 1] = correction();

for (genvar level = 0; level < LEVELS; level++) begin : level_rows
    localparam int IN = rows_after(ROWS, level);
    localparam int OUT = rows_after(ROWS, level + 1);
    logic [WIDTH-1:0] source [IN];
    logic [WIDTH-1:0] result [OUT];

    for (genvar row = 0; row < IN; row++) begin : take
        if (level == 0) begin : first
            assign source[row] = partial[row];
        end else begin : next
            assign source[row] = level_rows[level - 1].result[row];
        end
    end

    for (genvar group = 0; group < IN / 3; group++) begin : compress
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = source[3 * group];
        assign y = source[3 * group + 1];
        assign z = source[3 * group + 2];
        assign result[2 * group] = x ^ y ^ z;
        assign result[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 0; row < IN % 3; row++) begin : pass
        assign result[2 * (IN / 3) + row] = source[3 * (IN / 3) + row];
    end
end

logic [WIDTH-1:0] sum_row;
logic [WIDTH-1:0] carry_row;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_row <= '0;
        carry_row <= '0;
    end else if (abort) begin
        sum_row <= '0;
        carry_row <= '0;
    end else begin
        sum_row <= level_rows[LEVELS - 1].result[0];
        carry_row <= level_rows[LEVELS - 1].result[1];
    end
end

// final add and scale
logic [WIDTH-1:0] total;
logic [WIDTH-13:0] scaled;

assign total = sum_row + carry_row;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        scaled <= '0;
    end else if (abort) begin
        scaled <= '0;
    end else begin
        scaled <= total[WIDTH-1:12];
    end
end

// saturate
logic overflow;

assign overflow = scaled[WIDTH-13:11] != {(WIDTH - 23){scaled[11]}};

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sample <= 12'd0;
    end else if (abort) begin
        sample <= 12'd0;
    end else if (overflow) begin
        sample <= scaled[WIDTH-13] ? 12'h800 : 12'h7FF;
    end else begin
        sample <= scaled[11:0];
    end
end

// frame flags, delayed to line up with the sample output
logic [OUTPUT_DELAY-1:0] ending;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ending <= '0;
        end_pulse <= 1'b0;
        underrun_pulse <= 1'b0;
        tx_frame <= 1'b0;
    end else if (abort) begin
        ending <= '0;
        end_pulse <= tx_frame;
        underrun_pulse <= 1'b0;
        tx_frame <= 1'b0;
    end else begin
        ending <= {ending[OUTPUT_DELAY-2:0], frame_end};
        end_pulse <= ending[OUTPUT_DELAY-1];
        underrun_pulse <= underrun;
        if (frame_start) begin
            tx_frame <= 1'b1;
        end else if (ending[OUTPUT_DELAY-1] && state == IDLE) begin
            tx_frame <= 1'b0;
        end
    end
end

endmodule
