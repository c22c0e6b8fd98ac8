# Scan input forked onto a flop
# Expect: chain 0 stops after 0 flops without reaching scan_out[0]

# Tie one scan flop's SI to scan_in[0] as well, which stitches it and leaves
# the chain with two ways on
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
flop.findITerm("SI").connect(block.findBTerm("scan_in[0]").getNet())
