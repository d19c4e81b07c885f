module ring_node #(
    parameter LANES = 6,
    parameter [7:0] RING_ADDRESS = 8'h2A,
    parameter WORD_BITS = (LANES == 6) ? 9 : 10
) (
    input ring_clk,
    input ring_reset_n,
    input ring_in_valid,
    input [7:0] ring_in_data,
    output ring_out_valid,
    output [7:0] ring_out_data,
    input clk,
    input scan_en,
    input core_sync_reset_n,
    input core_settled,
    output core_enable_request,
    output [3:0] core_shift,
    output weight_write_valid,
    output [2:0] weight_write_lane,
    output [WORD_BITS-1:0] weight_write_address,
    output [31:0] weight_write_data,
    input core_busy,
    input event_frame_done,
    input event_frame_error,
    input event_bin_error,
    input event_saturated,
    input event_stalled
);

    localparam ENTRY_BITS = 3 + WORD_BITS + 32;
    localparam [31:0] ID_VALUE = {24'h424601, 8'(LANES)};
    localparam [2:0] LAST_LANE = 3'(LANES - 1);

    localparam [5:0] ADDRESS_ID = 6'h00;
    localparam [5:0] ADDRESS_CONTROL = 6'h01;
    localparam [5:0] ADDRESS_SHIFT = 6'h02;
    localparam [5:0] ADDRESS_STATUS = 6'h03;
    localparam [5:0] ADDRESS_ERROR = 6'h04;
    localparam [5:0] ADDRESS_FRAME_COUNT = 6'h05;
    localparam [5:0] ADDRESS_WEIGHT_ADDRESS = 6'h06;
    localparam [5:0] ADDRESS_WEIGHT_DATA = 6'h07;

    typedef enum logic [1:0] {
        PHASE_ADDRESS,
        PHASE_COMMAND,
        PHASE_COUNT,
        PHASE_DATA
    } packet_phase_t;

    // crossings
    logic busy;
    logic core_settled_synced;
    logic weight_acknowledge_synced;
    logic event_request_synced;
    logic enable_synced;
    logic weight_request_synced;
    logic event_acknowledge_synced;

    logic enable_to_core;
    logic weight_request;
    logic event_acknowledge;
    logic weight_acknowledge;
    logic event_request;

    synchronizer #(.WIDTH(4)) u_core_to_ring (
        .clk(ring_clk),
        .d({event_request, weight_acknowledge, core_settled, core_busy}),
        .q({event_request_synced, weight_acknowledge_synced, core_settled_synced, busy})
    );

    synchronizer #(.WIDTH(3)) u_ring_to_core (
        .clk(clk),
        .d({event_acknowledge, weight_request, enable_to_core}),
        .q({event_acknowledge_synced, weight_request_synced, enable_synced})
    );

    assign core_enable_request = enable_synced;

    // ring settle window
    logic [1:0] settle_count;
    wire ring_settled = settle_count == 2'd3;

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            settle_count <= 2'd0;
        end else if (!ring_settled) begin
            settle_count <= settle_count + 2'd1;
        end
    end

    // ring pipeline and packet parse
    logic taken_valid;
    logic [7:0] taken_data;
    logic forward_valid;
    logic [7:0] forward_data;
    logic out_valid;
    logic [7:0] out_data;

    packet_phase_t phase;
    logic served;
    logic write_packet;
    logic [5:0] register_address;
    logic [7:0] words_left;
    logic [1:0] byte_index;
    logic [23:0] assembly;
    logic [31:0] read_value;
    logic [7:0] outgoing;

    wire data_byte = taken_valid && phase == PHASE_DATA;
    wire last_byte = byte_index == 2'd3;
    wire read_first = data_byte && served && !write_packet && byte_index == 2'd0;
    wire word_complete = data_byte && served && write_packet && last_byte;
    wire [31:0] written_word = {taken_data, assembly};

    always_comb begin
        outgoing = taken_data;
        if (phase == PHASE_COMMAND && served) begin
            outgoing[6] = 1'b1;
        end
        if (phase == PHASE_DATA && served && !write_packet) begin
            outgoing = (byte_index == 2'd0) ? read_value[7:0] : assembly[7:0];
        end
    end

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            taken_valid <= 1'b0;
            taken_data <= 8'd0;
            forward_valid <= 1'b0;
            forward_data <= 8'd0;
            out_valid <= 1'b0;
            out_data <= 8'd0;
        end else begin
            taken_valid <= ring_in_valid;
            taken_data <= ring_in_data;
            forward_valid <= taken_valid;
            forward_data <= outgoing;
            out_valid <= forward_valid;
            out_data <= forward_data;
        end
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            phase <= PHASE_ADDRESS;
            served <= 1'b0;
            write_packet <= 1'b0;
            register_address <= 6'd0;
            words_left <= 8'd0;
            byte_index <= 2'd0;
        end else if (taken_valid) begin
            case (phase)
                PHASE_ADDRESS: begin
                    served <= taken_data == RING_ADDRESS;
                    phase <= PHASE_COMMAND;
                end
                PHASE_COMMAND: begin
                    write_packet <= taken_data[7];
                    register_address <= taken_data[5:0];
                    phase <= PHASE_COUNT;
                end
                PHASE_COUNT: begin
                    words_left <= taken_data;
                    byte_index <= 2'd0;
                    phase <= (taken_data == 8'd0) ? PHASE_ADDRESS : PHASE_DATA;
                end
                default: begin
                    byte_index <= byte_index + 2'd1;
                    if (last_byte) begin
                        words_left <= words_left - 8'd1;
                    end
                    if (last_byte && words_left == 8'd1) begin
                        phase <= PHASE_ADDRESS;
                    end
                end
            endcase
        end
    end

    // the same register collects write bytes and holds the upper read bytes
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            assembly <= 24'd0;
        end else if (read_first) begin
            assembly <= read_value[31:8];
        end else if (data_byte) begin
            assembly <= {taken_data, assembly[23:8]};
        end
    end

    // registers
    logic enable;
    logic [3:0] shift;
    logic [4:0] error;
    logic [15:0] frame_count;
    logic [2:0] weight_lane;
    logic [WORD_BITS-1:0] weight_word;
    logic [2:0] staged_count;

    wire core_in_reset = !core_settled_synced;
    wire weight_pending = staged_count != 3'd0 || weight_request || weight_acknowledge_synced;
    wire core_quiet = !enable && !busy && !core_in_reset;

    wire write_control = word_complete && register_address == ADDRESS_CONTROL;
    wire write_shift = word_complete && register_address == ADDRESS_SHIFT;
    wire write_error = word_complete && register_address == ADDRESS_ERROR;
    wire write_weight_address = word_complete && register_address == ADDRESS_WEIGHT_ADDRESS;
    wire write_weight_data = word_complete && register_address == ADDRESS_WEIGHT_DATA;

    wire shift_accepted = write_shift && core_quiet && written_word <= 32'd10;
    wire weight_accepted = write_weight_data && core_quiet && weight_lane <= LAST_LANE && staged_count != 3'd4;
    wire write_refused = (write_shift && !shift_accepted) || (write_weight_data && !weight_accepted);

    logic [4:0] events_held;
    logic event_stale;
    wire event_arrived = ring_settled && event_request_synced && !event_acknowledge;
    wire event_counted = event_arrived && !event_stale;

    wire [4:0] error_set = {event_counted && events_held[4], event_counted && events_held[3], event_counted && events_held[2],
        event_counted && events_held[1], write_refused};
    wire [4:0] error_clear = write_error ? written_word[4:0] : 5'd0;

    always_comb begin
        case (register_address)
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_CONTROL: read_value = {31'd0, enable};
            ADDRESS_SHIFT: read_value = {28'd0, shift};
            ADDRESS_STATUS: read_value = {29'd0, weight_pending, core_in_reset, busy};
            ADDRESS_ERROR: read_value = {27'd0, error};
            ADDRESS_FRAME_COUNT: read_value = {16'd0, frame_count};
            ADDRESS_WEIGHT_ADDRESS: read_value = 32'({weight_lane, weight_word});
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            enable <= 1'b0;
            shift <= 4'd0;
            error <= 5'd0;
            frame_count <= 16'd0;
            weight_lane <= 3'd0;
            weight_word <= '0;
            enable_to_core <= 1'b0;
        end else begin
            if (write_control) begin
                enable <= written_word[0];
            end
            if (shift_accepted) begin
                shift <= written_word[3:0];
            end
            error <= (error & ~error_clear) | error_set;
            if (event_counted && events_held[0]) begin
                frame_count <= frame_count + 16'd1;
            end
            if (write_weight_address) begin
                weight_lane <= written_word[WORD_BITS +: 3];
                weight_word <= written_word[WORD_BITS-1:0];
            end else if (weight_accepted) begin
                weight_word <= weight_word + 1'b1;
                if (&weight_word) begin
                    weight_lane <= (weight_lane == LAST_LANE) ? 3'd0 : weight_lane + 3'd1;
                end
            end
            enable_to_core <= enable && !weight_pending;
        end
    end

    // the core copies SHIFT from shift_held, which no reset clears and which follows SHIFT only at
    // ring edges while ENABLE is 0 and the node is settled. a ring reset clears ENABLE and SHIFT at
    // once, but shift_held keeps its value until the node has settled, long after the core has
    // seen ENABLE low, so the core never samples it while it changes
    logic [3:0] shift_held;

    always_ff @(posedge ring_clk) begin
        if (ring_settled && !enable) begin
            shift_held <= shift;
        end
    end

    assign core_shift = shift_held;

    // weight staging
    logic [ENTRY_BITS-1:0] staged [0:3];
    logic handover_two;
    logic staging_clk;

    wire handover_start = ring_settled && !weight_request && !weight_acknowledge_synced && staged_count != 3'd0;
    wire handover_done = weight_request && weight_acknowledge_synced;
    wire [2:0] popped = !handover_done ? 3'd0 : handover_two ? 3'd2 : 3'd1;
    wire [2:0] kept = staged_count - popped;

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            staged_count <= 3'd0;
            weight_request <= 1'b0;
        end else begin
            staged_count <= kept + {2'd0, weight_accepted};
            if (handover_start) begin
                weight_request <= 1'b1;
            end else if (handover_done) begin
                weight_request <= 1'b0;
            end
        end
    end

    // the buffers and the word count have no reset. a ring reset drops the
    // request at once, but the core can still copy the two head entries for a
    // few of its cycles, so they must keep their value.
    clock_gate u_staging_clock_gate (
        .clk(ring_clk),
        .enable(handover_start || handover_done || weight_accepted),
        .test_enable(scan_en),
        .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        if (handover_start) begin
            handover_two <= staged_count >= 3'd2;
        end
        if (handover_done && handover_two) begin
            staged[0] <= staged[2];
            staged[1] <= staged[3];
        end else if (handover_done) begin
            staged[0] <= staged[1];
            staged[1] <= staged[2];
            staged[2] <= staged[3];
        end
        if (weight_accepted) begin
            staged[kept[1:0]] <= {weight_lane, weight_word, written_word};
        end
    end

    // core event handover, ring side
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            event_acknowledge <= 1'b0;
            event_stale <= 1'b1;
        end else begin
            if (event_arrived) begin
                event_acknowledge <= 1'b1;
            end else if (!event_request_synced) begin
                event_acknowledge <= 1'b0;
            end
            if (ring_settled) begin
                event_stale <= 1'b0;
            end
        end
    end

    // weight copy and write, core side
    logic write_valid;
    logic [ENTRY_BITS-1:0] write_entry;
    logic [ENTRY_BITS-1:0] second_entry;
    logic second_pending;
    logic entry_clk;

    logic [4:0] reset_wait;
    wire reset_waited = &reset_wait;
    wire weight_copy = reset_waited && weight_request_synced && !weight_acknowledge;

    // an acknowledge cut short by a core reset can still reach the ring and
    // release the buffers, and an event request cut short by it can still be
    // acknowledged. wait 31 cycles, longer than either round trip, so a weight
    // request still high in the synchronizer is never taken for words that left,
    // and the acknowledge of an old event request is never taken for a new one.
    // the wait is cleared by the synchronized reset, so the weight copy and the
    // event start change only at clock edges when rst_n falls.
    always_ff @(posedge clk) begin
        if (!core_sync_reset_n) begin
            reset_wait <= 5'd0;
        end else if (!reset_waited) begin
            reset_wait <= reset_wait + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_sync_reset_n) begin
            weight_acknowledge <= 1'b0;
            write_valid <= 1'b0;
            second_pending <= 1'b0;
        end else begin
            if (weight_copy) begin
                weight_acknowledge <= 1'b1;
            end else if (!weight_request_synced) begin
                weight_acknowledge <= 1'b0;
            end
            write_valid <= weight_copy || second_pending;
            second_pending <= weight_copy && handover_two;
        end
    end

    // the entries are clocked only to copy, to advance or to reset
    clock_gate u_entry_clock_gate (
        .clk(clk),
        .enable(!core_sync_reset_n || weight_copy || second_pending),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        if (!core_sync_reset_n) begin
            write_entry <= '0;
            second_entry <= '0;
        end else begin
            if (weight_copy) begin
                write_entry <= staged[0];
            end else if (second_pending) begin
                write_entry <= second_entry;
            end
            if (weight_copy && handover_two) begin
                second_entry <= staged[1];
            end
        end
    end

    assign weight_write_valid = write_valid;
    assign weight_write_lane = write_entry[ENTRY_BITS-1 -: 3];
    assign weight_write_address = write_entry[32 +: WORD_BITS];
    assign weight_write_data = write_entry[31:0];

    // core event handover, core side
    logic [4:0] events_pending;
    wire [4:0] events_new = {event_stalled, event_saturated, event_bin_error, event_frame_error, event_frame_done};
    wire event_start = reset_waited && !event_request && !event_acknowledge_synced && events_pending != 5'd0;

    always_ff @(posedge clk) begin
        if (!core_sync_reset_n) begin
            events_pending <= 5'd0;
            event_request <= 1'b0;
        end else begin
            if (event_start) begin
                events_pending <= events_new;
            end else begin
                events_pending <= events_pending | events_new;
            end
            if (event_start) begin
                event_request <= 1'b1;
            end else if (event_acknowledge_synced) begin
                event_request <= 1'b0;
            end
        end
    end

    // held events have no reset, so a core reset cannot change them while
    // the ring side may still sample them behind a late request, and they
    // change only at an event start, after the wait that follows a core reset.
    always_ff @(posedge clk) begin
        if (event_start) begin
            events_held <= events_pending;
        end
    end

endmodule
