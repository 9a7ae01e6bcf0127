violation type: Short
	srcs: net:_13719_ net:_20412_
	bbox = (33.2640, 147.6720) - (33.2880, 147.6960) on Layer M3
Short M3 (33.264, 147.672) _13719_ _20412_
