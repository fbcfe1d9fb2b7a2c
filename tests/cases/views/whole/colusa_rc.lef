MACRO colusa_rc
  CLASS BLOCK ;
END colusa_rc
END LIBRARY
