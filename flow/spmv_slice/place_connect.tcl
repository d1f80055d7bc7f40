# Supply hookup after placement

# Connect the supplies of the cells that placement repair added
# ORFS connects them only in its final report, so the placed database would otherwise
# hold repair buffers on no supply net.
global_connect
