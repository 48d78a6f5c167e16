endpoint,startpoint (routed),place slack,place clock,place data,cts slack,cts clock,cts data,grt slack,grt clock,grt data,routed slack,routed clock,routed data
u_wbb.tag_q[46]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,288.4,0.0,899.4,246.3,-17.4,933.8,179.2,-23.9,995.3,188.1,-20.1,989.5
u_wbb.tag_q[1]$_DFFE_PP_/D,u_tag.tag_q[94]$_DFFE_PP_,286.6,0.0,901.7,250.2,-11.8,936.1,180.0,-23.1,995.7,188.3,-18.3,992.1
u_wbb.tag_q[23]$_DFFE_PP_/D,u_tag.tag_q[94]$_DFFE_PP_,287.1,0.0,901.4,250.7,-11.8,935.8,180.8,-23.1,995.2,188.8,-18.5,991.6
u_wbb.tag_q[45]$_DFFE_PP_/D,u_tag.tag_q[94]$_DFFE_PP_,287.1,0.0,901.4,250.6,-11.8,935.8,180.5,-23.1,995.3,189.0,-18.3,991.5
u_wbb.tag_q[12]$_DFFE_PP_/D,u_tag.tag_q[94]$_DFFE_PP_,282.1,0.0,905.9,251.7,-12.0,934.0,180.4,-24.6,993.3,189.3,-18.8,990.1
u_wbb.tag_q[56]$_DFFE_PP_/D,u_tag.tag_q[94]$_DFFE_PP_,288.8,0.0,899.6,251.9,-11.8,934.5,182.4,-23.1,993.5,190.0,-18.4,990.3
u_wbb.tag_q[2]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,289.9,0.0,898.2,248.2,-17.4,932.4,181.3,-23.7,993.9,190.7,-20.0,987.4
u_wbb.tag_q[11]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,288.5,0.0,894.6,256.4,-17.4,924.1,179.6,-23.6,995.7,191.0,-20.0,987.2
u_wbb.tag_q[13]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,290.6,0.0,897.7,248.9,-17.4,931.8,182.1,-23.8,993.1,191.4,-20.3,986.7
u_wbb.tag_q[50]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,300.5,0.0,887.9,253.1,-18.4,917.8,180.6,-24.9,993.5,191.7,-19.7,987.4
u_wbb.tag_q[34]$_DFFE_PP_/D,u_tag.tag_q[94]$_DFFE_PP_,284.6,0.0,903.7,254.0,-12.2,931.8,182.8,-24.6,991.1,191.8,-18.9,987.7
u_wbb.tag_q[44]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,289.0,0.0,894.3,256.3,-18.1,923.9,178.7,-24.9,995.3,192.1,-19.7,987.0
u_wbb.tag_q[22]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,288.9,0.0,894.4,256.2,-18.1,923.9,178.6,-25.0,995.3,192.2,-19.7,986.9
u_wbb.tag_q[24]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,290.5,0.0,897.8,248.2,-18.1,931.9,180.8,-24.9,993.2,192.2,-19.7,987.0
u_tag.ba_q[17]$_DFF_P_/D,u_tag.tag_q[42]$_DFFE_PP_,329.4,0.0,852.6,289.1,-19.8,881.0,189.4,-12.8,989.8,192.7,-24.1,975.4
u_wbb.tag_q[35]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,293.1,0.0,895.1,251.3,-17.4,929.4,184.6,-23.7,990.7,193.5,-20.0,984.6
u_wbb.tag_q[57]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,292.7,0.0,895.4,250.8,-17.4,929.7,184.1,-23.7,991.0,193.6,-20.0,984.6
u_wbb.tag_q[61]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,296.6,0.0,891.6,256.0,-18.4,914.9,182.7,-24.9,991.1,193.7,-19.7,985.0
u_wbb.tag_q[39]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,296.6,0.0,891.6,256.0,-18.4,914.9,182.8,-24.9,991.1,194.2,-19.7,984.7
u_wbb.tag_q[6]$_DFFE_PP_/D,u_tag.tag_q[42]$_DFFE_PP_,295.9,0.0,892.1,259.2,-10.4,920.9,187.3,-15.5,998.8,194.8,-13.8,992.6
