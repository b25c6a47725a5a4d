# Flatten one copy of the lane and bring out its registers

prep -flatten -top scd_lane_pins

# Bring out every register except the write address, whose enabled value is already a port.
expose -dff w:* w:*write_address %d
select -assert-min 60 o:u_lane.*
