// Bank map enumeration

module bank_map_test;
  import tbm_pkg::*;

  localparam int PAGES_TOTAL = NUM_ATTACH * PAGES;

  int passed = 0;
  int failed = 0;

  // Record one property result
  task automatic report(int num_banks, string name, int instances, int broken, int remainder_only);
    if (broken == 0) begin
      passed++;
      $display("bank_map: %0d banks, %s: PASS,  %0d instances, %0d may break through remainder quads", num_banks, name, instances, remainder_only);
    end else begin
      failed++;
      $display("bank_map: %0d banks, %s: FAIL,  %0d of %0d instances broken", num_banks, name, broken, instances);
    end
  endtask

  function automatic int quad_of(int x, int y);
    return y * 16 + x;
  endfunction

  function automatic int page_of(int attach, int sample, int quad);
    return attach * PAGES + sample * 8 + quad / 32;
  endfunction

  function automatic bit remainder(int num_banks, int quad);
    return in_remainder(num_banks, 1'((quad / 16) % 2), 3'((quad % 16) / 2));
  endfunction

  // Bank of a quad whose page sits in a frame with the given residue (frame mod num_banks / 2).
  // Only remainder quads depend on the frame, and only through that residue.
  function automatic int bank_at(int num_banks, int attach, int sample, int quad, int residue);
    return int'(bank_of(num_banks, 3'(attach), 2'(sample), 8'(quad), 7'(residue)));
  endfunction

  // Check that quads lie in different banks for every placement of their pages.
  // Returns 0 when they always do, 1 when only remainder quads can collide, 2 when others do.
  function automatic int distinct_banks(int num_banks, int count, int attach [4], int sample [4], int quad [4],
                                        output string counter_case);
    int pages [4];
    int page_slot [4];
    int distinct_pages;
    int residues;
    int placements;
    bit any_remainder;

    distinct_pages = 0;
    any_remainder = 0;
    for (int i = 0; i < count; i++) begin
      pages[i] = page_of(attach[i], sample[i], quad[i]);
      page_slot[i] = -1;
      for (int j = 0; j < i; j++) begin
        if (pages[j] == pages[i]) page_slot[i] = page_slot[j];
      end
      if (page_slot[i] < 0) begin
        page_slot[i] = distinct_pages;
        distinct_pages++;
      end
      any_remainder |= remainder(num_banks, quad[i]);
    end

    // Try every residue for every page; two pages may share a residue since frames f and f + n/2 exist
    residues = any_remainder ? num_banks / 2 : 1;
    placements = 1;
    for (int i = 0; i < distinct_pages; i++) placements *= residues;

    for (int placement = 0; placement < placements; placement++) begin
      int banks [4];
      int code;
      code = placement;
      for (int i = 0; i < count; i++) begin
        int residue;
        residue = code;
        for (int k = 0; k < page_slot[i]; k++) residue /= residues;
        residue %= residues;
        banks[i] = bank_at(num_banks, attach[i], sample[i], quad[i], residue);
      end
      for (int i = 0; i < count; i++) begin
        for (int j = 0; j < i; j++) begin
          if (banks[i] == banks[j]) begin
            counter_case = $sformatf("attach %0d sample %0d quad (%0d,%0d) and attach %0d sample %0d quad (%0d,%0d) both in bank %0d",
                                     attach[j], sample[j], quad[j] % 16, quad[j] / 16,
                                     attach[i], sample[i], quad[i] % 16, quad[i] / 16, banks[i]);
            return any_remainder ? 1 : 2;
          end
        end
      end
    end
    return 0;
  endfunction

  // Enumerate one bank count
  task automatic check_map(int num_banks);
    int frames;
    int owner [][256];
    int instances;
    int broken;
    int remainder_only;
    int result;
    string counter_case;
    string first_counter;
    int attach [4];
    int sample [4];
    int quad [4];

    frames = 8 * num_banks;
    owner = new[num_banks];
    $display("bank_map: enumerating %0d banks, %0d frames", num_banks, frames);

    // Every quad of every page in every frame lands inside the pool
    broken = 0;
    instances = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int page = 0; page < PAGES_TOTAL; page++) begin
        for (int index = 0; index < 32; index++) begin
          int q;
          int bank;
          int word;
          q = ((page % 8) * 2 + index / 16) * 16 + index % 16;
          bank = int'(bank_of(num_banks, 3'(page / PAGES), 2'((page % PAGES) / 8), 8'(q), 7'(frame)));
          word = int'(word_of(num_banks, 5'(q), 7'(frame)));
          instances++;
          if (bank >= num_banks || word >= BANK_WORDS) broken++;
        end
      end
    end
    report(num_banks, "range", instances, broken, 0);

    // Within a frame every page uses the same 32 cells, all different
    broken = 0;
    instances = 0;
    for (int bank = 0; bank < num_banks; bank++) begin
      for (int word = 0; word < BANK_WORDS; word++) owner[bank][word] = -1;
    end
    for (int frame = 0; frame < frames; frame++) begin
      int cell_bank [32];
      int cell_word [32];
      for (int index = 0; index < 32; index++) begin
        cell_bank[index] = int'(bank_of(num_banks, 3'd0, 2'd0, 8'(index), 7'(frame)));
        cell_word[index] = int'(word_of(num_banks, 5'(index), 7'(frame)));
      end
      for (int page = 0; page < PAGES_TOTAL; page++) begin
        bit used [32];
        instances++;
        for (int index = 0; index < 32; index++) used[index] = 0;
        for (int index = 0; index < 32; index++) begin
          int q;
          int bank;
          int word;
          int match;
          q = ((page % 8) * 2 + index / 16) * 16 + index % 16;
          bank = int'(bank_of(num_banks, 3'(page / PAGES), 2'((page % PAGES) / 8), 8'(q), 7'(frame)));
          word = int'(word_of(num_banks, 5'(q), 7'(frame)));
          match = -1;
          for (int entry = 0; entry < 32; entry++) begin
            if (cell_bank[entry] == bank && cell_word[entry] == word) match = entry;
          end
          if (match < 0 || used[match]) begin
            broken++;
            break;
          end
          used[match] = 1;
        end
      end
    end
    report(num_banks, "one-to-one in a frame", instances, broken, 0);

    // The frames' cells tile the pool exactly
    broken = 0;
    instances = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int index = 0; index < 32; index++) begin
        int bank;
        int word;
        bank = int'(bank_of(num_banks, 3'd0, 2'd0, 8'(index), 7'(frame)));
        word = int'(word_of(num_banks, 5'(index), 7'(frame)));
        instances++;
        if (bank < num_banks && word < BANK_WORDS) begin
          if (owner[bank][word] >= 0) broken++;
          owner[bank][word] = frame;
        end
      end
    end
    for (int bank = 0; bank < num_banks; bank++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        if (owner[bank][word] < 0) broken++;
      end
    end
    report(num_banks, "one-to-one over pool", instances, broken, 0);

    // Only remainder quads depend on the frame
    broken = 0;
    instances = 0;
    for (int page = 0; page < PAGES_TOTAL; page++) begin
      for (int index = 0; index < 32; index++) begin
        int q;
        int first;
        q = ((page % 8) * 2 + index / 16) * 16 + index % 16;
        if (remainder(num_banks, q)) continue;
        instances++;
        first = int'(bank_of(num_banks, 3'(page / PAGES), 2'((page % PAGES) / 8), 8'(q), 7'd0));
        for (int frame = 1; frame < frames; frame++) begin
          if (int'(bank_of(num_banks, 3'(page / PAGES), 2'((page % PAGES) / 8), 8'(q), 7'(frame))) != first) begin
            broken++;
            break;
          end
        end
      end
    end
    report(num_banks, "frame-independent bank", instances, broken, 0);

    // Aligned 2x2 groups
    broken = 0;
    instances = 0;
    remainder_only = 0;
    first_counter = "";
    for (int a = 0; a < NUM_ATTACH; a++) begin
      for (int s = 0; s < 4; s++) begin
        for (int y = 0; y < 16; y += 2) begin
          for (int x = 0; x < 16; x += 2) begin
            for (int i = 0; i < 4; i++) begin
              attach[i] = a;
              sample[i] = s;
              quad[i] = quad_of(x + i % 2, y + i / 2);
            end
            instances++;
            result = distinct_banks(num_banks, 4, attach, sample, quad, counter_case);
            if (result == 2) broken++;
            if (result == 1) remainder_only++;
            if (result == 1 && first_counter == "") first_counter = counter_case;
          end
        end
      end
    end
    report(num_banks, "2x2 group", instances, broken, remainder_only);
    if (first_counter != "") $display("bank_map:   for example %s", first_counter);

    // Columns of four quads, any start
    broken = 0;
    instances = 0;
    remainder_only = 0;
    first_counter = "";
    for (int a = 0; a < NUM_ATTACH; a++) begin
      for (int s = 0; s < 4; s++) begin
        for (int y = 0; y <= 12; y++) begin
          for (int x = 0; x < 16; x++) begin
            for (int i = 0; i < 4; i++) begin
              attach[i] = a;
              sample[i] = s;
              quad[i] = quad_of(x, y + i);
            end
            instances++;
            result = distinct_banks(num_banks, 4, attach, sample, quad, counter_case);
            if (result == 2) broken++;
            if (result == 1) remainder_only++;
            if (result == 1 && first_counter == "") first_counter = counter_case;
          end
        end
      end
    end
    report(num_banks, "column of four", instances, broken, remainder_only);
    if (first_counter != "") $display("bank_map:   for example %s", first_counter);

    // Four samples of a quad
    broken = 0;
    instances = 0;
    remainder_only = 0;
    first_counter = "";
    for (int a = 0; a < NUM_ATTACH; a++) begin
      for (int q = 0; q < 256; q++) begin
        for (int i = 0; i < 4; i++) begin
          attach[i] = a;
          sample[i] = i;
          quad[i] = q;
        end
        instances++;
        result = distinct_banks(num_banks, 4, attach, sample, quad, counter_case);
        if (result == 2) broken++;
        if (result == 1) remainder_only++;
        if (result == 1 && first_counter == "") first_counter = counter_case;
      end
    end
    report(num_banks, "four samples", instances, broken, remainder_only);
    if (first_counter != "") $display("bank_map:   for example %s", first_counter);

    // Five planes of a quad, checked pairwise
    broken = 0;
    instances = 0;
    remainder_only = 0;
    first_counter = "";
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 256; q++) begin
        for (int a = 0; a < NUM_ATTACH; a++) begin
          for (int b = 0; b < a; b++) begin
            attach[0] = b;
            attach[1] = a;
            sample[0] = s;
            sample[1] = s;
            quad[0] = q;
            quad[1] = q;
            instances++;
            result = distinct_banks(num_banks, 2, attach, sample, quad, counter_case);
            if (result == 2) broken++;
            if (result == 1) remainder_only++;
            if (result == 1 && first_counter == "") first_counter = counter_case;
          end
        end
      end
    end
    report(num_banks, "plane pairs", instances, broken, remainder_only);
    if (first_counter != "") $display("bank_map:   for example %s", first_counter);

    // The two words of a staging entry (quads 2k and 2k + 1 of a page) in every frame
    broken = 0;
    instances = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int page = 0; page < PAGES_TOTAL; page++) begin
        for (int index = 0; index < 32; index += 2) begin
          int q;
          q = ((page % 8) * 2 + index / 16) * 16 + index % 16;
          instances++;
          if (bank_of(num_banks, 3'(page / PAGES), 2'((page % PAGES) / 8), 8'(q), 7'(frame)) ==
              bank_of(num_banks, 3'(page / PAGES), 2'((page % PAGES) / 8), 8'(q + 1), 7'(frame))) begin
            broken++;
          end
        end
      end
    end
    report(num_banks, "staging entry halves", instances, broken, 0);
  endtask

  initial begin
    check_map(6);
    check_map(8);
    check_map(10);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("bank map properties broken");
    end
    $finish;
  end

endmodule
