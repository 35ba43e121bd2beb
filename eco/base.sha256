8d5fc1e301743ff07ed92f3e00000474468753c5ec4572e101678a576600c511  6_final.v
bd7e8aaaf161630090db36c4e114e7675cbdd371030123ae281f54766ac8e5f6  6_final.def
