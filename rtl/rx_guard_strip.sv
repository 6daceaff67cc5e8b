module rx_guard_strip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] sample,
    input  logic [31:0] index,
    input  logic        start,
    input  logic [31:0] start_index,
    input  logic [11:0] cfg_n,
    input  logic [11:0] cfg_hdr_guard,
    input  logic [3:0]  cfg_hdr_count,
    input  logic [11:0] cfg_lead_guard,
    input  logic [3:0]  cfg_lead_count,
    input  logic [11:0] cfg_pay_guard,
    input  logic [11:0] cfg_pay_count,
    input  logic        pay_write,
    input  logic        abort,
    input  logic        fifo_full,
    output logic        fifo_wr,
    output logic [12:0] fifo_wdata,
    output logic        rx_frame,
    output logic        end_pulse,
    output logic        overflow_pulse,
    output logic        late_pulse
);

// settings are registered first, RX_PAYLOAD together with its write strobe, so that the frame start
// and the deadline see one consistent copy
logic [11:0] setting_n;
logic [11:0] setting_hdr_guard;
logic [3:0]  setting_hdr_count;
logic [11:0] setting_lead_guard;
logic [3:0]  setting_lead_count;
logic [11:0] setting_pay_guard;
logic [11:0] setting_pay_count;
logic        payload_written;

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        setting_n <= 12'd0;
        setting_hdr_guard <= 12'd0;
        setting_hdr_count <= 4'd0;
        setting_lead_guard <= 12'd0;
        setting_lead_count <= 4'd0;
        setting_pay_guard <= 12'd0;
        setting_pay_count <= 12'd0;
        payload_written <= 1'b0;
    end else begin
        setting_n <= cfg_n;
        setting_hdr_guard <= cfg_hdr_guard;
        setting_hdr_count <= cfg_hdr_count;
        setting_lead_guard <= cfg_lead_guard;
        setting_lead_count <= cfg_lead_count;
        setting_pay_guard <= cfg_pay_guard;
        setting_pay_count <= cfg_pay_count;
        payload_written <= pay_write;
    end
end

localparam logic [1:0] HEADER = 2'd0;
localparam logic [1:0] LEAD = 2'd1;
localparam logic [1:0] PAYLOAD = 2'd2;

logic        in_frame;
logic        in_body;
logic [11:0] count;
logic [1:0]  symbol_class;
logic [11:0] symbols_left;
logic        pay_forever;
logic        past_deadline;
logic        first_body;
logic [11:0] symbol_length;
logic [11:0] header_guard;
logic [11:0] lead_guard;
logic [3:0]  lead_count;
logic [11:0] payload_guard;
logic        write_valid;
logic [12:0] write_data;

assign rx_frame = in_frame;
assign fifo_wr = write_valid && !fifo_full;
assign fifo_wdata = write_data;

// first symbol of a frame
logic [1:0]  start_class;
logic [11:0] start_guard;
logic [11:0] start_symbols;
logic [13:0] start_distance;
logic        start_frame;

always_comb begin
    if (setting_hdr_count != 4'd0) begin
        start_class = HEADER;
        start_guard = setting_hdr_guard;
        start_symbols = {8'd0, setting_hdr_count};
    end else if (setting_lead_count != 4'd0) begin
        start_class = LEAD;
        start_guard = setting_lead_guard;
        start_symbols = {8'd0, setting_lead_count};
    end else begin
        start_class = PAYLOAD;
        start_guard = setting_pay_guard;
        start_symbols = setting_pay_count;
    end
end

// samples from the first body sample (t_p + 1 + guard) to the sample now at the input, negative while in the guard
assign start_distance = index[13:0] - start_index[13:0] - 14'd1 - {2'd0, start_guard};
assign start_frame = start && !in_frame;

// symbol end
logic        segment_end;
logic        overflow;
logic        more_of_class;
logic [11:0] class_guard;
logic        symbol_end;
logic        frame_done;
logic [11:0] next_guard;

assign segment_end = count[11:1] == 11'd0;
assign overflow = write_valid && fifo_full;
assign symbol_end = in_frame && in_body && segment_end;

always_comb begin
    case (symbol_class)
        HEADER: class_guard = header_guard;
        LEAD: class_guard = lead_guard;
        default: class_guard = payload_guard;
    endcase
end

assign more_of_class = (symbol_class == PAYLOAD && pay_forever) || symbols_left[11:1] != 11'd0;
assign frame_done = symbol_end && !more_of_class && symbol_class == PAYLOAD;

always_comb begin
    if (more_of_class) begin
        next_guard = class_guard;
    end else if (symbol_class == HEADER && lead_count != 4'd0) begin
        next_guard = lead_guard;
    end else begin
        next_guard = setting_pay_guard;
    end
end

// frame state
always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        in_frame <= 1'b0;
        in_body <= 1'b0;
        count <= 12'd0;
        symbol_class <= HEADER;
        symbols_left <= 12'd0;
        pay_forever <= 1'b0;
        past_deadline <= 1'b0;
        first_body <= 1'b0;
        symbol_length <= 12'd0;
        header_guard <= 12'd0;
        lead_guard <= 12'd0;
        lead_count <= 4'd0;
        payload_guard <= 12'd0;
    end else if (in_frame && (abort || overflow || frame_done)) begin
        in_frame <= 1'b0;
        in_body <= 1'b0;
        past_deadline <= 1'b0;
        first_body <= 1'b0;
    end else if (start_frame) begin
        in_frame <= 1'b1;
        symbol_class <= start_class;
        symbols_left <= start_symbols;
        symbol_length <= setting_n;
        header_guard <= setting_hdr_guard;
        lead_guard <= setting_lead_guard;
        lead_count <= setting_lead_count;
        if (start_class == PAYLOAD) begin
            payload_guard <= setting_pay_guard;
            pay_forever <= setting_pay_count == 12'd0;
            past_deadline <= 1'b1;
        end
        if (!start_distance[13]) begin
            // the first body sample is already at the input, or has passed if the detector was later than the guard allows
            in_body <= 1'b1;
            count <= setting_n - 12'd1;
            first_body <= 1'b0;
        end else if (start_distance == 14'h3FFF) begin
            in_body <= 1'b1;
            count <= setting_n;
            first_body <= 1'b1;
        end else begin
            in_body <= 1'b0;
            count <= ~start_distance[11:0];
            first_body <= 1'b1;
        end
    end else if (in_frame && !in_body) begin
        if (segment_end) begin
            in_body <= 1'b1;
            count <= symbol_length;
        end else begin
            count <= count - 12'd1;
        end
    end else if (in_frame) begin
        first_body <= 1'b0;
        if (!segment_end) begin
            count <= count - 12'd1;
        end else begin
            if (more_of_class) begin
                if (!(symbol_class == PAYLOAD && pay_forever)) begin
                    symbols_left <= symbols_left - 12'd1;
                end
            end else if (symbol_class == HEADER && lead_count != 4'd0) begin
                symbol_class <= LEAD;
                symbols_left <= {8'd0, lead_count};
            end else begin
                // deadline: the last body sample before the payload symbols
                symbol_class <= PAYLOAD;
                symbols_left <= setting_pay_count;
                pay_forever <= setting_pay_count == 12'd0;
                payload_guard <= setting_pay_guard;
                past_deadline <= 1'b1;
            end
            if (next_guard == 12'd0) begin
                in_body <= 1'b1;
                count <= symbol_length;
            end else begin
                in_body <= 1'b0;
                count <= next_guard;
            end
        end
    end
end

// fifo write stage and events
logic body_now;

assign body_now = (in_frame && in_body) || (start_frame && !start_distance[13]);

always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_valid <= 1'b0;
        write_data <= 13'd0;
        end_pulse <= 1'b0;
        overflow_pulse <= 1'b0;
        late_pulse <= 1'b0;
    end else begin
        write_valid <= body_now && !abort && !(in_frame && overflow);
        write_data <= {first_body || start_frame, sample};
        end_pulse <= in_frame && (abort || overflow || frame_done);
        overflow_pulse <= overflow;
        late_pulse <= payload_written && past_deadline;
    end
end

endmodule
