# awg: limits of scan capture, from the specification's stuck-at test

kind = "block"
kit = "ihp-sg13g2"

# Capture: the tester holds test_mode high, lowers scan_en after the last
# shift edge, gives one rising edge on both clocks together at its 25 MHz
# with rising edges aligned, and raises scan_en again for the unload. Like
# every tester input, scan_en changes 0 to 16 ns after a clock edge. A
# part's configuration includes this file after its own limits file, whose
# entries bind modes func and shift first.

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0                   # tester clock, as in scan shift
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 16.0]             # tester, 40 % of the capture period
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20
