# Register arrays are mapped here, one flop word per element. Left to synth, their write ports
# are merged into wider words, and the flops lose the element names that the RTL gives them.
memory_collect
memory_map r:WR_PORTS>0

# Equal flops are kept apart, so that every RTL register keeps a flop of its own name. Flops
# without a reset start at zero, as the rtl check assumes, so that one loaded with a constant
# is not replaced by that constant.
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff}
setundef -init -zero {t:$dff} {t:$adff} {t:$aldff}
