# Abstract of the bad lane for the threshold and utilization check
VERSION 5.8 ;
MACRO vpu_lane
  CLASS BLOCK ;
  SIZE 28 BY 50 ;
END vpu_lane
END LIBRARY
