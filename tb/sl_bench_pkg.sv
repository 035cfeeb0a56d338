package sl_bench_pkg;

  // xorshift generator, so that a seed gives the same stimulus in every simulator
  class bench_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned word();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(word() % 100) < percent;
    endfunction

    function bit per_mille(int rate);
      return int'(word() % 1000) < rate;
    endfunction

  endclass

  // one accepted crossing and the outputs it may give
  class expected_result;

    int unsigned strobe_cycle;
    int unsigned output_cycle;
    sl_model_pkg::crossing_t crossing;
    logic [1:0] number;
    bit optional;
    logic [23:0] first [$];
    logic [23:0] second [$];

    function void add(logic [23:0] first_word, logic [23:0] second_word);
      foreach (first[i])
        if (first[i] === first_word && second[i] === second_word)
          return;
      first.push_back(first_word);
      second.push_back(second_word);
    endfunction

    function bit allows(logic [23:0] first_word, logic [23:0] second_word);
      foreach (first[i])
        if (first[i] === first_word && second[i] === second_word)
          return 1'b1;
      return 1'b0;
    endfunction

  endclass

  function automatic string describe_word(logic [23:0] word);
    if (word === 24'd0)
      return "none";
    return $sformatf("%06h (valid %0d roi %0d pt %0d inner %0d tile %0d dR %0d dphi %0d crossing %0d)",
                     word, word[23], word[22:15], word[14:11], word[10], word[9],
                     $signed(word[8:5]), $signed(word[4:2]), word[1:0]);
  endfunction

  function automatic logic [23:0] candidate_word(int roi, int pt, bit inner, bit tile, int dr, int dphi,
                                                 logic [1:0] number);
    logic [7:0] roi_field = 8'(roi);
    logic [3:0] pt_field = 4'(pt);
    logic [3:0] dr_field = 4'(dr);
    logic [2:0] dphi_field = 3'(dphi);
    return {1'b1, roi_field, pt_field, inner, tile, dr_field, dphi_field, number};
  endfunction

endpackage
