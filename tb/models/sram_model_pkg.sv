package sram_model_pkg;

    // rule violations seen by the macro models, for the bench's verdict
    int complaints_seen = 0;

    // functional writes to the weight macros and BIST accesses, so that a bench can time a reset against them
    int weight_writes_presented = 0;
    int weight_writes = 0;
    int bist_accesses = 0;

    function automatic int add_complaint();
        complaints_seen = complaints_seen + 1;
        return complaints_seen;
    endfunction

    function automatic logic contains(input string text, input string pattern);
        for (int i = 0; i + pattern.len() <= text.len(); i++)
            if (text.substr(i, i + pattern.len() - 1) == pattern)
                return 1'b1;
        return 1'b0;
    endfunction

endpackage
