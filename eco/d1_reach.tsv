kind	pattern	reach_um
tap	^BUFx([5-9]|[1-9][0-9])f?_	65
tap	^BUFx[34]f?_	55
tap	^INVx([2-9]|[1-9][0-9])_	40
tap	^BUFx2_	38
tap	^INVx1_	16
tap	^HB	12
tap	.	8
spare	^BUF	28
spare	^NOR3	12
spare	.	16
