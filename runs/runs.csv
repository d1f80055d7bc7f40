stage,WNS,TNS,hold,overflow,DRC count,area
engine synthesis (first),,,,,,2021.6
engine placement before legalization (func SS),2.9,0.0,18.1,0.0996,,
engine placement before legalization (shift SS),-962.4,-4679.9,40.5,0.0996,,
