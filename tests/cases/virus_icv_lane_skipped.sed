# tb/arw_tb.sv
# the power virus returns its ICV results on lanes 0 to 2 only, so lane 3 carries nothing into any partition
s/^        item\.icv_lane = j % 4;$/        item.icv_lane = j % 3;/
