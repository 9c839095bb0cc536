// Directory cache
module hsc_directory (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    output logic         init_done,

    input  logic         lookup_valid,
    input  logic [39:0]  lookup_line,
    output logic [3:0]   bank_reserved,
    output logic         result_valid,
    output logic [27:0]  result,

    input  logic         update_valid,
    input  logic         update_release,
    input  logic [39:0]  update_line,
    input  logic [21:0]  update_entry,
    output logic [3:0]   update_ready,

    output logic         victim_valid,
    output logic [39:0]  victim_line,
    output logic [27:0]  victim_entry,
    output logic         victim_cancelled,
    input  logic         victim_taken,
    input  logic         victim_done,

    input  logic         inject_write,
    input  logic [1:0]   inject_value,
    input  logic         error_clear,
    output logic [7:0]   error_count
);

    // Entry data bits: valid, recent, tag, then the 22-bit directory fields
    localparam int VALID_BIT = 56;
    localparam int RECENT_BIT = 55;
    localparam int TAG_LOW = 25;
    localparam int FIELDS_LOW = 3;

    // Declarations

    logic [3:0]   lookup_bank;
    logic         sweep_active;
    logic         sweep_write;
    logic [7:0]   sweep_address;

    logic [3:0]   write_here;
    logic [3:0]   read_here;
    logic [7:0]   internal_address [4];
    logic [3:0]   bank_enable;
    logic [3:0]   bank_write_enable;
    logic [7:0]   bank_address [4];
    logic [127:0] bank_read_data [4];

    logic         lookup_valid_2;
    logic [39:0]  lookup_line_2;
    logic         lookup_valid_3;
    logic [39:0]  lookup_line_3;
    logic [127:0] lookup_codewords_3;
    logic [56:0]  lookup_data [2];
    logic [1:0]   lookup_corrected;
    logic [1:0]   lookup_uncorrectable;
    logic [1:0]   lookup_ecc_status;

    logic [29:0]  lookup_tag_4;
    logic [1:0]   slot_usable_4;
    logic [29:0]  slot_tag_4 [2];
    logic [21:0]  slot_fields_4 [2];
    logic [1:0]   ecc_status_4;
    logic         override_valid_4;
    logic         override_hit_4;
    logic [21:0]  override_fields_4;

    logic         incoming_valid;
    logic         incoming_release;
    logic [39:0]  incoming_line;
    logic [21:0]  incoming_entry;
    logic [1:0]   incoming_bank;
    logic [3:0]   arriving;
    logic         append;
    logic [37:0]  queue_line [4][2];
    logic [21:0]  queue_entry [4][2];
    logic [1:0]   queue_valid [4];
    logic [1:0]   queue_read [4];
    logic [3:0]   queue_head;
    logic [3:0]   queue_tail;
    logic [1:0]   queue_valid_next [4];
    logic [1:0]   queue_read_next [4];
    logic [3:0]   queue_pop;
    logic [3:0]   queue_push;

    logic [3:0]   candidate_slot;
    logic [3:0]   candidate_valid;
    logic [7:0]   candidate_word [4];
    logic [3:0]   hazard;
    logic [3:0]   merge_hazard;
    logic [3:0]   read_ready;
    logic [1:0]   read_pointer;
    logic [1:0]   rotated_bank;
    logic         first_valid;
    logic [1:0]   first_bank;
    logic         second_valid;
    logic [1:0]   second_bank;
    logic         lookup_on_first;
    logic         issue_valid;
    logic [1:0]   issue_bank;
    logic         read_issued;

    logic         fetch_valid;
    logic [1:0]   fetch_bank;
    logic         fetch_slot;
    logic         fetch_capture;
    logic         fetch_discard;
    logic [56:0]  fetch_data [2];
    logic [1:0]   fetch_corrected;
    logic [1:0]   fetch_uncorrectable;

    logic         merge_valid;
    logic [39:0]  merge_line;
    logic [21:0]  merge_entry;
    logic [56:0]  merge_data [2];
    logic [1:0]   merge_corrected;
    logic [1:0]   merge_uncorrectable;
    logic         merge_move;
    logic [1:0]   merge_bank;
    logic         removing;
    logic [1:0]   merge_usable;
    logic [1:0]   merge_match;
    logic         target_valid;
    logic         target_slot;
    logic         evict;
    logic [56:0]  new_data;
    logic [56:0]  slot_data [2];
    logic [63:0]  slot_codeword [2];
    logic [63:0]  inject_mask;
    logic [1:0]   inject_mode;
    logic [1:0]   merge_ecc_status;

    logic         write_valid;
    logic         write_done;
    logic [39:0]  write_line;
    logic [21:0]  write_entry;
    logic [127:0] write_codewords;
    logic [1:0]   write_bank;

    logic [3:0]   write_wait;
    logic [3:0]   write_wait_next;
    logic [3:0]   read_wait [4];
    logic [3:0]   read_wait_next [4];
    logic [3:0]   read_reserve;

    logic [2:0]   history_valid;
    logic [39:0]  history_line [3];
    logic [21:0]  history_entry [3];

    logic [1:0]   record_occupied;
    logic [1:0]   record_taken;
    logic [1:0]   record_cancelled;
    logic [1:0]   record_leaving;
    logic [39:0]  record_line [2];
    logic [21:0]  record_fields [2];
    logic [1:0]   record_way;
    logic [1:0]   record_ecc [2];
    logic [1:0]   record_update_match;
    logic [1:0]   record_release_match;
    logic         record_exists;
    logic [39:0]  evicted_line;
    logic [1:0]   evicted_queued;
    logic         evicted_pending;
    logic         allocate_pointer;
    logic         take_pointer;
    logic         done_pointer;
    logic         victim_full;
    logic         allocate;
    logic         take;
    logic         release_record;

    logic         incoming_match;
    logic [1:0]   lookup_queue_bank;
    logic [1:0]   queue_match;
    logic         queue_newer;
    logic         queue_found;
    logic [21:0]  queue_forward;
    logic         merge_forward_match;
    logic         write_match;
    logic [2:0]   history_match;
    logic         forward_hit;
    logic [21:0]  forward_entry;
    logic [1:0]   record_match;
    logic         record_hit;
    logic [21:0]  record_forward;

    logic         result_hit;
    logic         result_way;
    logic [21:0]  result_fields;
    logic [1:0]   bank_hit;

    // Reset sweep

    // Write zero to every word of the four banks at once
    assign sweep_write = sweep_active & ~reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_active <= 1'b1;
            sweep_address <= 8'd0;
            init_done <= 1'b0;
        end else if (sweep_active) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                sweep_active <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // Bank ports

    // Decode the bank of this cycle's lookup
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            lookup_bank[bank] = lookup_valid & (lookup_line[1:0] == 2'(bank));
        end
    end

    // Give the lookup the bank through a 2:1 select. Internal addresses come from
    // registers only. The second read choice is enabled only when the lookup
    // takes the bank of the first.
    assign lookup_on_first = lookup_valid & (lookup_line[1:0] == first_bank);

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            write_here[bank] = write_valid & (write_bank == 2'(bank));
        end
    end

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_here[bank] = (first_valid & (first_bank == 2'(bank)))
                            | (second_valid & (second_bank == 2'(bank)) & lookup_on_first);
            if (sweep_write) begin
                internal_address[bank] = sweep_address;
            end else if (write_here[bank]) begin
                internal_address[bank] = write_line[9:2];
            end else begin
                internal_address[bank] = candidate_word[bank];
            end
            bank_enable[bank] = lookup_bank[bank] | sweep_write | write_here[bank] | read_here[bank];
            bank_write_enable[bank] = ~lookup_bank[bank] & (sweep_write | write_here[bank]);
            bank_address[bank] = lookup_bank[bank] ? lookup_line[9:2] : internal_address[bank];
        end
    end

    hsc_bank_ram u_bank0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_enable[0]),
        .write_enable (bank_write_enable[0]),
        .address      (bank_address[0]),
        .write_data   (write_codewords),
        .read_data    (bank_read_data[0])
    );

    hsc_bank_ram u_bank1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_enable[1]),
        .write_enable (bank_write_enable[1]),
        .address      (bank_address[1]),
        .write_data   (write_codewords),
        .read_data    (bank_read_data[1])
    );

    hsc_bank_ram u_bank2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_enable[2]),
        .write_enable (bank_write_enable[2]),
        .address      (bank_address[2]),
        .write_data   (write_codewords),
        .read_data    (bank_read_data[2])
    );

    hsc_bank_ram u_bank3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_enable[3]),
        .write_enable (bank_write_enable[3]),
        .address      (bank_address[3]),
        .write_data   (write_codewords),
        .read_data    (bank_read_data[3])
    );

    // Lookup pipeline

    logic lookup_line_clk;
    logic lookup_read_clk;
    logic lookup_result_clk;

    hsc_clock_gate u_gate_lookup_line (
        .clk         (clk),
        .enable      (lookup_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (lookup_line_clk)
    );

    hsc_clock_gate u_gate_lookup_read (
        .clk         (clk),
        .enable      (lookup_valid_2 | reset),
        .test_enable (scan_en),
        .gated_clk   (lookup_read_clk)
    );

    hsc_clock_gate u_gate_lookup_result (
        .clk         (clk),
        .enable      (lookup_valid_3 | reset),
        .test_enable (scan_en),
        .gated_clk   (lookup_result_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid_2 <= 1'b0;
            lookup_valid_3 <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            lookup_valid_2 <= lookup_valid;
            lookup_valid_3 <= lookup_valid_2;
            result_valid <= lookup_valid_3;
        end
    end

    // Capture the line on edge 1
    always_ff @(posedge lookup_line_clk) begin
        lookup_line_2 <= lookup_line;
    end

    // Capture the bank word on edge 2
    always_ff @(posedge lookup_read_clk) begin
        lookup_line_3 <= lookup_line_2;
        lookup_codewords_3 <= bank_read_data[lookup_line_2[1:0]];
    end

    // Correct both entries in cycle 3
    hsc_secded_decode u_lookup_decode0 (
        .codeword      (lookup_codewords_3[63:0]),
        .data          (lookup_data[0]),
        .corrected     (lookup_corrected[0]),
        .uncorrectable (lookup_uncorrectable[0])
    );

    hsc_secded_decode u_lookup_decode1 (
        .codeword      (lookup_codewords_3[127:64]),
        .data          (lookup_data[1]),
        .corrected     (lookup_corrected[1]),
        .uncorrectable (lookup_uncorrectable[1])
    );

    always_comb begin
        if (|lookup_uncorrectable) begin
            lookup_ecc_status = 2'd2;
        end else if (|lookup_corrected) begin
            lookup_ecc_status = 2'd1;
        end else begin
            lookup_ecc_status = 2'd0;
        end
    end

    // Forwarding, cycle 3

    // Compare in cycle 3 against the update appended from the update register on
    // edge 3, the queue of the lookup's bank, the merge and write registers and
    // the entries written on edges 0 to 2.
    // Together they hold every change that the bank read of edge 1 missed. A line
    // only ever sits in its own bank's queue, so that queue alone is searched.
    assign incoming_match = append & (incoming_line == lookup_line_3);
    assign lookup_queue_bank = lookup_line_3[1:0];

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            queue_match[slot] = queue_valid[lookup_queue_bank][slot]
                              & (queue_line[lookup_queue_bank][slot] == lookup_line_3[39:2]);
        end
    end

    // Prefer the entry behind the head, which is the newer one when both are held
    assign queue_newer = ~queue_head[lookup_queue_bank];
    assign queue_found = |queue_match;
    assign queue_forward = queue_match[queue_newer] ? queue_entry[lookup_queue_bank][queue_newer]
                                                    : queue_entry[lookup_queue_bank][~queue_newer];

    assign merge_forward_match = merge_valid & (merge_line == lookup_line_3);
    assign write_match = write_valid & (write_line == lookup_line_3);

    always_comb begin
        for (int age = 0; age < 3; age++) begin
            history_match[age] = history_valid[age] & (history_line[age] == lookup_line_3);
        end
    end

    // Order the sources from newest to oldest
    always_comb begin
        forward_hit = 1'b1;
        if (incoming_match) begin
            forward_entry = incoming_entry;
        end else if (queue_found) begin
            forward_entry = queue_forward;
        end else if (merge_forward_match) begin
            forward_entry = merge_entry;
        end else if (write_match) begin
            forward_entry = write_entry;
        end else if (history_match[0]) begin
            forward_entry = history_entry[0];
        end else if (history_match[1]) begin
            forward_entry = history_entry[1];
        end else begin
            forward_entry = history_entry[2];
            forward_hit = history_match[2];
        end
    end

    // Check victim records that are not cancelled, the newest first
    always_comb begin
        for (int record = 0; record < 2; record++) begin
            record_match[record] = record_occupied[record] & ~record_cancelled[record]
                                 & (record_line[record] == lookup_line_3);
        end
    end

    assign record_hit = |record_match;
    assign record_forward = record_match[~allocate_pointer] ? record_fields[~allocate_pointer]
                                                            : record_fields[allocate_pointer];

    always_ff @(posedge lookup_result_clk) begin
        lookup_tag_4 <= lookup_line_3[39:10];
        ecc_status_4 <= lookup_ecc_status;
        for (int slot = 0; slot < 2; slot++) begin
            slot_usable_4[slot] <= lookup_data[slot][VALID_BIT] & ~lookup_uncorrectable[slot];
            slot_tag_4[slot] <= lookup_data[slot][TAG_LOW +: 30];
            slot_fields_4[slot] <= lookup_data[slot][FIELDS_LOW +: 22];
        end
        override_valid_4 <= forward_hit | record_hit;
        if (forward_hit) begin
            override_hit_4 <= forward_entry[21:20] != 2'd0;
            override_fields_4 <= (forward_entry[21:20] != 2'd0) ? forward_entry : 22'd0;
        end else begin
            override_hit_4 <= 1'b1;
            override_fields_4 <= record_forward;
        end
    end

    // Result, cycle 4

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            bank_hit[slot] = slot_usable_4[slot] & (slot_tag_4[slot] == lookup_tag_4);
        end
    end

    always_comb begin
        if (override_valid_4) begin
            result_hit = override_hit_4;
            result_way = 1'b0;
            result_fields = override_fields_4;
        end else if (bank_hit[0]) begin
            result_hit = 1'b1;
            result_way = 1'b0;
            result_fields = slot_fields_4[0];
        end else if (bank_hit[1]) begin
            result_hit = 1'b1;
            result_way = 1'b1;
            result_fields = slot_fields_4[1];
        end else begin
            result_hit = 1'b0;
            result_way = 1'b0;
            result_fields = 22'd0;
        end
    end

    assign result = {result_hit, result_way, result_fields, ecc_status_4, 2'b00};

    // Count double errors, saturating
    always_ff @(posedge clk) begin
        if (reset) begin
            error_count <= 8'd0;
        end else if (error_clear) begin
            error_count <= 8'd0;
        end else if (result_valid && ecc_status_4 == 2'd2 && error_count != 8'd255) begin
            error_count <= error_count + 8'd1;
        end
    end

    // Update register

    // Register each update as it arrives from the completion queue, so that the
    // forwarding compare and the queue clock gates start from flops placed here.
    // The fields load every cycle, because an enable would cross the die from the
    // queue head, and only the valid bit marks an update.
    always_ff @(posedge clk) begin
        if (reset) begin
            incoming_valid <= 1'b0;
        end else begin
            incoming_valid <= update_valid;
        end
    end

    always_ff @(posedge clk) begin
        incoming_release <= update_release;
        incoming_line <= update_line;
        incoming_entry <= update_entry;
    end

    // Update queues, one for each bank

    // Append an update, and a release only while a victim record of its line exists
    assign incoming_bank = incoming_line[1:0];
    assign record_exists = |record_release_match;
    assign append = incoming_valid & (~incoming_release | record_exists);

    // The tail slot also loads a release that is dropped. It is free, because
    // update_ready kept room for the register, and it stays invalid.
    for (genvar bank = 0; bank < 4; bank++) begin : gen_queue
        for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
            logic        slot_clk;
            logic [37:0] line;
            logic [21:0] entry;

            hsc_clock_gate u_gate (
                .clk         (clk),
                .enable      ((incoming_valid & (incoming_bank == 2'(bank)) & (queue_tail[bank] == 1'(slot))) | reset),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                line <= incoming_line[39:2];
                entry <= incoming_entry;
            end

            assign queue_line[bank][slot] = line;
            assign queue_entry[bank][slot] = entry;
        end
    end

    // Mark the entry read, return it when its fetch is dropped, retire it when the
    // fetch is captured; the merge register carries it from there
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            queue_pop[bank] = fetch_capture & (fetch_bank == 2'(bank));
            queue_push[bank] = append & (incoming_bank == 2'(bank));
            arriving[bank] = update_valid & (update_line[1:0] == 2'(bank));
            queue_valid_next[bank] = queue_valid[bank];
            queue_read_next[bank] = queue_read[bank];
            if (queue_pop[bank]) begin
                queue_valid_next[bank][fetch_slot] = 1'b0;
                queue_read_next[bank][fetch_slot] = 1'b0;
            end
            if (fetch_discard && fetch_bank == 2'(bank)) begin
                queue_read_next[bank][fetch_slot] = 1'b0;
            end
            if (read_issued && issue_bank == 2'(bank)) begin
                queue_read_next[bank][candidate_slot[bank]] = 1'b1;
            end
            if (queue_push[bank]) begin
                queue_valid_next[bank][queue_tail[bank]] = 1'b1;
            end
        end
    end

    // Offer a bank only while its queue can take the update entering the register
    // in this cycle and one more, so that the register never waits for a slot
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int bank = 0; bank < 4; bank++) begin
                queue_valid[bank] <= 2'b00;
                queue_read[bank] <= 2'b00;
            end
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            update_ready <= 4'd0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                queue_valid[bank] <= queue_valid_next[bank];
                queue_read[bank] <= queue_read_next[bank];
                update_ready[bank] <= ~&queue_valid_next[bank] & ~(|queue_valid_next[bank] & arriving[bank]);
            end
            queue_head <= queue_head ^ queue_pop;
            queue_tail <= queue_tail ^ queue_push;
        end
    end

    // Read choice

    // Each bank offers its oldest entry not yet read. It waits while an earlier
    // update of the same word is fetched or merged. The bank of the write register
    // is never read, which also covers a write to the same word.
    assign merge_bank = merge_line[1:0];

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            candidate_slot[bank] = queue_read[bank][queue_head[bank]] ? ~queue_head[bank] : queue_head[bank];
            candidate_valid[bank] = queue_valid[bank][candidate_slot[bank]] & ~queue_read[bank][candidate_slot[bank]];
            candidate_word[bank] = queue_line[bank][candidate_slot[bank]][7:0];
            hazard[bank] = queue_read[bank][queue_head[bank]] & (queue_line[bank][0][7:0] == queue_line[bank][1][7:0]);
            merge_hazard[bank] = merge_valid & (merge_bank == 2'(bank)) & (merge_line[9:2] == candidate_word[bank]);
            read_ready[bank] = candidate_valid[bank] & ~hazard[bank] & ~merge_hazard[bank] & init_done & ~write_here[bank];
        end
    end

    // Take the first two ready banks in turn from the pointer
    always_comb begin
        first_valid = 1'b0;
        first_bank = 2'd0;
        second_valid = 1'b0;
        second_bank = 2'd0;
        for (int offset = 0; offset < 4; offset++) begin
            rotated_bank = read_pointer + 2'(offset);
            if (read_ready[rotated_bank]) begin
                if (!first_valid) begin
                    first_valid = 1'b1;
                    first_bank = rotated_bank;
                end else if (!second_valid) begin
                    second_valid = 1'b1;
                    second_bank = rotated_bank;
                end
            end
        end
    end

    // A read whose fetch of the same bank is dropped in this cycle would overtake it
    assign issue_valid = lookup_on_first ? second_valid : first_valid;
    assign issue_bank = lookup_on_first ? second_bank : first_bank;
    assign read_issued = issue_valid & ~(fetch_discard & (fetch_bank == issue_bank));

    // Keep the turn with a bank that lost its cycle to a lookup; jump to a reserved bank
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointer <= 2'd0;
        end else if (|read_reserve) begin
            for (int bank = 3; bank >= 0; bank--) begin
                if (read_reserve[bank]) begin
                    read_pointer <= 2'(bank);
                end
            end
        end else if (read_issued) begin
            read_pointer <= lookup_on_first ? first_bank : issue_bank + 2'd1;
        end
    end

    // Merge pipeline: fetch, merge register, write register

    assign write_bank = write_line[1:0];

    // A lookup on the bank wins over the write
    assign write_done = write_valid & ~lookup_bank[write_bank];
    assign merge_move = merge_valid & ~(evict & victim_full) & (~write_valid | write_done);

    // The read is sent to the bank before the pipeline knows whether it has room.
    // When the merge register stays full, the fetch is dropped and read again.
    assign fetch_capture = fetch_valid & (~merge_valid | merge_move);
    assign fetch_discard = fetch_valid & ~fetch_capture;

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            merge_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            fetch_valid <= read_issued;
            merge_valid <= fetch_capture | (merge_valid & ~merge_move);
            write_valid <= merge_move | (write_valid & ~write_done);
        end
    end

    always_ff @(posedge clk) begin
        if (read_issued) begin
            fetch_bank <= issue_bank;
            fetch_slot <= candidate_slot[issue_bank];
        end
    end

    // Correct the bank word as it arrives
    hsc_secded_decode u_merge_decode0 (
        .codeword      (bank_read_data[fetch_bank][63:0]),
        .data          (fetch_data[0]),
        .corrected     (fetch_corrected[0]),
        .uncorrectable (fetch_uncorrectable[0])
    );

    hsc_secded_decode u_merge_decode1 (
        .codeword      (bank_read_data[fetch_bank][127:64]),
        .data          (fetch_data[1]),
        .corrected     (fetch_corrected[1]),
        .uncorrectable (fetch_uncorrectable[1])
    );

    logic merge_clk;
    logic write_clk;

    hsc_clock_gate u_gate_merge (
        .clk         (clk),
        .enable      (fetch_capture | reset),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    hsc_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (merge_move | reset),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge merge_clk) begin
        merge_line <= {queue_line[fetch_bank][fetch_slot], fetch_bank};
        merge_entry <= queue_entry[fetch_bank][fetch_slot];
        merge_data[0] <= fetch_data[0];
        merge_data[1] <= fetch_data[1];
        merge_corrected <= fetch_corrected;
        merge_uncorrectable <= fetch_uncorrectable;
    end

    // Merge, choose the slot and encode

    assign removing = merge_entry[21:20] == 2'd0;

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            merge_usable[slot] = merge_data[slot][VALID_BIT] & ~merge_uncorrectable[slot];
            merge_match[slot] = merge_usable[slot] & (merge_data[slot][TAG_LOW +: 30] == merge_line[39:10]);
        end
    end

    // Take the line's own slot, else a free one, else the one not written last
    always_comb begin
        target_valid = 1'b1;
        target_slot = 1'b0;
        evict = 1'b0;
        if (merge_match[0]) begin
            target_slot = 1'b0;
        end else if (merge_match[1]) begin
            target_slot = 1'b1;
        end else if (removing) begin
            target_valid = 1'b0;
        end else if (~merge_usable[0]) begin
            target_slot = 1'b0;
        end else if (~merge_usable[1]) begin
            target_slot = 1'b1;
        end else begin
            target_slot = merge_data[0][RECENT_BIT];
            evict = merge_valid;
        end
    end

    assign new_data = removing ? 57'd0 : {1'b1, 1'b1, merge_line[39:10], merge_entry, 3'b000};

    // Rewrite the other slot corrected, with its recent bit cleared once a slot
    // is written. A slot with a double error is written empty.
    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            if (target_valid && target_slot == 1'(slot)) begin
                slot_data[slot] = new_data;
            end else if (merge_usable[slot]) begin
                slot_data[slot] = merge_data[slot];
                slot_data[slot][RECENT_BIT] = merge_data[slot][RECENT_BIT] & ~target_valid;
                slot_data[slot][2:0] = 3'b000;
            end else begin
                slot_data[slot] = 57'd0;
            end
        end
    end

    hsc_secded_encode u_encode0 (
        .data     (slot_data[0]),
        .codeword (slot_codeword[0])
    );

    hsc_secded_encode u_encode1 (
        .data     (slot_data[1]),
        .codeword (slot_codeword[1])
    );

    // Flip one or two stored bits of the written entry when injection is armed
    always_comb begin
        inject_mask = 64'd0;
        inject_mask[0] = inject_mode != 2'd0;
        inject_mask[1] = inject_mode[1];
    end

    always_comb begin
        if (|merge_uncorrectable) begin
            merge_ecc_status = 2'd2;
        end else if (|merge_corrected) begin
            merge_ecc_status = 2'd1;
        end else begin
            merge_ecc_status = 2'd0;
        end
    end

    // Load zero during reset so that the sweep writes a valid codeword
    always_ff @(posedge write_clk) begin
        if (reset) begin
            write_codewords <= 128'd0;
        end else begin
            write_codewords[63:0] <= slot_codeword[0] ^ ((target_valid && !target_slot) ? inject_mask : 64'd0);
            write_codewords[127:64] <= slot_codeword[1] ^ ((target_valid && target_slot) ? inject_mask : 64'd0);
            write_line <= merge_line;
            write_entry <= merge_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            inject_mode <= 2'd0;
        end else if (inject_write) begin
            inject_mode <= inject_value;
        end else if (merge_move && target_valid) begin
            inject_mode <= 2'd0;
        end
    end

    // Bank reservation

    // Count the cycles that a lookup took the bank from the write or from a ready read
    always_comb begin
        write_wait_next = 4'd0;
        if (write_valid && !write_done) begin
            write_wait_next = write_wait[3] ? write_wait : write_wait + 4'd1;
        end
        for (int bank = 0; bank < 4; bank++) begin
            read_wait_next[bank] = read_wait[bank];
            if (read_issued && issue_bank == 2'(bank)) begin
                read_wait_next[bank] = 4'd0;
            end else if (read_ready[bank] && lookup_bank[bank] && !read_wait[bank][3]) begin
                read_wait_next[bank] = read_wait[bank] + 4'd1;
            end
            read_reserve[bank] = read_wait_next[bank][3];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_wait <= 4'd0;
            for (int bank = 0; bank < 4; bank++) begin
                read_wait[bank] <= 4'd0;
            end
            bank_reserved <= 4'd0;
        end else begin
            write_wait <= write_wait_next;
            for (int bank = 0; bank < 4; bank++) begin
                read_wait[bank] <= read_wait_next[bank];
                bank_reserved[bank] <= (write_wait_next[3] & (write_bank == 2'(bank))) | read_reserve[bank];
            end
        end
    end

    // Written entries, kept for forwarding

    logic history_clk;

    // Shift every cycle while anything is held, so that each entry stays three cycles
    hsc_clock_gate u_gate_history (
        .clk         (clk),
        .enable      (write_done | history_valid[0] | history_valid[1] | reset),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history_line[0] <= write_line;
        history_entry[0] <= write_entry;
        history_line[1] <= history_line[0];
        history_entry[1] <= history_entry[0];
        history_line[2] <= history_line[1];
        history_entry[2] <= history_entry[1];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            history_valid <= 3'd0;
        end else begin
            history_valid <= {history_valid[1:0], write_done};
        end
    end

    // Victim queue and records

    assign victim_full = &record_occupied;
    assign allocate = merge_move & evict;
    assign victim_valid = record_occupied[take_pointer] & ~record_taken[take_pointer];
    assign take = victim_taken & victim_valid;
    assign release_record = victim_done & record_occupied[done_pointer] & record_taken[done_pointer];
    assign victim_line = record_line[take_pointer];
    assign victim_entry = {1'b1, record_way[take_pointer], record_fields[take_pointer], record_ecc[take_pointer], 2'b00};
    assign victim_cancelled = record_occupied[done_pointer] & record_taken[done_pointer] & record_cancelled[done_pointer];

    always_comb begin
        for (int record = 0; record < 2; record++) begin
            record_update_match[record] = record_occupied[record] & (record_line[record] == incoming_line);
            record_release_match[record] = (record_occupied[record] | record_leaving[record])
                                         & (record_line[record] == incoming_line);
        end
    end

    // A record is born cancelled when a newer update of its line already waits
    // in the bank's queue, or arrives in the same cycle
    assign evicted_line = {merge_data[target_slot][TAG_LOW +: 30], merge_line[9:0]};

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            evicted_queued[slot] = queue_valid[merge_bank][slot] & (queue_line[merge_bank][slot] == evicted_line[39:2]);
        end
    end

    assign evicted_pending = (|evicted_queued) | (append & (incoming_line == evicted_line));

    for (genvar record = 0; record < 2; record++) begin : gen_record
        logic        record_clk;
        logic [39:0] line;
        logic [21:0] fields;
        logic        way;
        logic [1:0]  ecc_status;

        hsc_clock_gate u_gate (
            .clk         (clk),
            .enable      ((allocate & (allocate_pointer == 1'(record))) | reset),
            .test_enable (scan_en),
            .gated_clk   (record_clk)
        );

        always_ff @(posedge record_clk) begin
            line <= evicted_line;
            fields <= merge_data[target_slot][FIELDS_LOW +: 22];
            way <= target_slot;
            ecc_status <= merge_ecc_status;
        end

        assign record_line[record] = line;
        assign record_fields[record] = fields;
        assign record_way[record] = way;
        assign record_ecc[record] = ecc_status;

        // Cancel the record once an update of its line is accepted
        always_ff @(posedge clk) begin
            if (reset) begin
                record_occupied[record] <= 1'b0;
                record_taken[record] <= 1'b0;
                record_cancelled[record] <= 1'b0;
            end else if (allocate && allocate_pointer == 1'(record)) begin
                record_occupied[record] <= 1'b1;
                record_taken[record] <= 1'b0;
                record_cancelled[record] <= evicted_pending;
            end else begin
                if (release_record && done_pointer == 1'(record)) begin
                    record_occupied[record] <= 1'b0;
                end
                if (take && take_pointer == 1'(record)) begin
                    record_taken[record] <= 1'b1;
                end
                if (append && record_update_match[record]) begin
                    record_cancelled[record] <= 1'b1;
                end
            end
        end
    end

    // Keep a retired record for releases one cycle longer. A completion that left its queue in
    // its victim's busy cycle read the entry's mark before the victim set it, so its release
    // must still be applied as an update. The record is not in use then, so a new eviction may
    // take it on the same edge, and only its line is read.
    always_ff @(posedge clk) begin
        if (reset) begin
            record_leaving <= 2'b00;
        end else begin
            for (int record = 0; record < 2; record++) begin
                record_leaving[record] <= release_record & (done_pointer == 1'(record));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            allocate_pointer <= 1'b0;
            take_pointer <= 1'b0;
            done_pointer <= 1'b0;
        end else begin
            allocate_pointer <= allocate_pointer ^ allocate;
            take_pointer <= take_pointer ^ take;
            done_pointer <= done_pointer ^ release_record;
        end
    end

    // Checks

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!lookup_valid || init_done);
            assert (!update_valid || update_ready[update_line[1:0]]);
            assert (!incoming_valid || !(&queue_valid[incoming_bank]));
            assert (!victim_taken || victim_valid);
            assert (!victim_done || (record_occupied[done_pointer] && record_taken[done_pointer]));
            assert (!(lookup_valid && bank_reserved[lookup_line[1:0]]));
        end
    end

endmodule
