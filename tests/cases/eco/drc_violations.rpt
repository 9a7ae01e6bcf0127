violation type: Short
	srcs: net:_13719_ net:_20412_
	bbox = (33.2640, 147.6720) - (33.2880, 147.6960) on Layer M3
violation type: Same Net
	srcs: net:_13719_ net:_13719_
	bbox = (33.2640, 147.6720) - (33.2880, 147.6960) on Layer V4
