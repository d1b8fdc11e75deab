# Modes, macros, scan, allowances and crossings of the design, the same at every level

[[mode]]
name = "func"
sdc = ["constraints/vmg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmg_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vmg_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; shift is tested by the scan shift simulation of the final netlist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[15]", "hwdata[30]"]
reason = "the slave has no wait states, so SEQ and NONSEQ are taken alike, and no register field uses these data bits"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded ring pointers of the sample FIFO, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_state", "u_fifo.read_state"]
reason = "the FIFO's reset handshake. The far side takes a state only when two successive samples agree, and the state's one two-bit step (RUN to HOLD in a reset) has a bound of half a core period, so its mixed code is never taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_settings_cdc.settings_request", "u_config.u_settings_cdc.settings_acknowledge", "u_config.u_settings_cdc.core_settings_valid"]
reason = "request and acknowledge of the settings transfer from hclk to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_status_cdc.status_request", "u_config.u_status_cdc.status_acknowledge"]
reason = "request and acknowledge of the status snapshot from the core to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_settings_cdc.settings_held"]
reason = "the committed set is held stable from request to acknowledge and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_status_cdc.status_held"]
reason = "the status snapshot is held stable from request to acknowledge and taken under the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through the reset synchronizers of each domain"
