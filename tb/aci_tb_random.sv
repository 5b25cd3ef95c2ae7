class aci_tb_random;

    // xorshift64 keeps the stimulus identical in every simulator
    longint unsigned state;

    function new(longint unsigned seed);
        state = seed ^ 64'h9e37_79b9_7f4a_7c15;
        if (state == 0) begin
            state = 64'h1;
        end
        void'(next64());
        void'(next64());
    endfunction

    function longint unsigned next64();
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state;
    endfunction

    function int unsigned next32();
        longint unsigned word;
        word = next64();
        return word[63:32];
    endfunction

    // uniform integer in [low, high]
    function int range(int low, int high);
        longint span;
        span = longint'(high) - longint'(low) + 64'sd1;
        return low + int'(next64() % longint'(span));
    endfunction

    // uniform in [0, 1)
    function real uniform();
        longint unsigned word;
        word = next64() >> 11;
        return real'(word) / 9007199254740992.0;
    endfunction

    function bit chance(real probability);
        return uniform() < probability;
    endfunction

    function real gaussian();
        real first;
        real second;
        first = uniform();
        if (first < 1.0e-12) begin
            first = 1.0e-12;
        end
        second = uniform();
        return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
    endfunction

endclass
