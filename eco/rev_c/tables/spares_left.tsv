group	cells left
spare_00	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_01	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_02	1 aoi22, 1 flop, 1 hb1, 1 hb3, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_03	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_04	1 aoi22, 2 flop, 1 hb1, 1 hb3, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_05	1 aoi22, 1 flop, 1 hb1, 1 hb3, 2 nor2, 2 oai22, 1 tiehi, 1 tielo, 1 xor2
spare_06	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_07	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_08	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_09	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_10	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_11	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_12	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_13	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_14	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_15	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_16	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_17	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_18	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_19	1 aoi22, 1 buf, 2 flop, 1 hb1, 1 hb3, 2 inv, 2 nand2, 2 nor2, 2 oai22, 1 oai221, 1 tiehi, 1 tielo, 1 xor2
spare_20	2 flop, 1 tielo
