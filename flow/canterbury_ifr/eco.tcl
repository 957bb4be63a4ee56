# Top ECO settings

# The ECO mends hold alone, and setup is left to the stages before detailed
# routing. Its setup repair on the routed top resized 6,639 cells and added
# 2,111 buffers, and the 26,575 nets that it routed again still held 200
# router violations after 64 passes (run 38).
set eco_repair_setup 0
