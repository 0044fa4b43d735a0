# Bad input of make eco-equivalence-port-fails: the drivers of prdata[0] and prdata[1] trade places
# in the routed ECO netlist, so that a read of the ID register (0x0DCE0001) returns bit 1 for bit 0.
s/\.X(prdata\[0\]))/.X(PRDATA_SWAP_1))/
s/\.X(prdata\[1\]))/.X(prdata[0]))/
s/\.X(PRDATA_SWAP_1))/.X(prdata[1]))/
