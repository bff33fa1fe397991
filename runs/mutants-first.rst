=====================================
mutants-first: the bench's first draw
=====================================

``signoff run signoff/egret_cdr.toml --only mutants`` on 7fd6b84 took 897 s
and failed both bars:

    fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent)
    fail control: 55 % (at least 70), 11 of 20 caught

Most survivors sit in the pin loops of lanes other than 0 (vote direction and
qualification, previous error sign, the span compare, a per-pin copy of the
configuration), where the bench checked only that the loops converge. Others
need a lane with exactly two advances or retards, reads of both halves of
every lane's histogram words, underflow in every lane, a counter read during a
clear, and HIST_INDEX decoding. The answer is a stronger bench, starting with
an exact reference of the pin loops for every pin of every lane; the design is
not changed for a mutant.
