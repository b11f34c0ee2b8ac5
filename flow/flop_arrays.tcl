# FLOP ARRAYS
# Every unpacked array becomes one register per word before coarse synthesis. The memory pass
# would otherwise join words written in the same cycle into wide words and name each flop by its
# bit in the wide word, so that u_divide.divisor[1][0] held the RTL's divisor[4][0].
memory_collect
memory_map
