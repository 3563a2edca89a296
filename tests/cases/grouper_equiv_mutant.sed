# a hit whose block's leader was written in beat 2 is left out of its slice's first group
s/lane_first\[p\] = in_lookup\[p\] & |(same_earlier\[p\] & earlier_first);/lane_first[p] = in_lookup[p] \& |(same_earlier[p][15:0] \& earlier_first[15:0]);/
